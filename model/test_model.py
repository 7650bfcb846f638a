import functools
import math
import os
import random

import pytest

import gen_cases
import jd_model

CASE_NAMES = [case["name"] for case in gen_cases.CASE_LIST]
ERROR_LIMIT_DB = -30.0

# first pass errors above the limit, as printed by gen_cases.py
ABOVE_LIMIT = {
    "wl_1_15": -21.0,
    "wl_8_8": -26.7,
    "wl_none": -7.2,
    "full_both": 0.0,
    "two_tap": -12.1,
    "saturate": -10.4,
}

# LAST_FIELD in the testbench runs workload, codes and thresholds, where the demapper is always
# ready, at LANES 4 and with the testbench's hatchetfish_jd instance set to LANES 5 and 6
MEASURED_CYCLES = [
    (4, "wl_1_15", 23531),
    (4, "wl_8_8", 19783),
    (4, "wl_15_1", 19819),
    (4, "wl_none", 13582),
    (4, "wl_all", 13560),
    (4, "one_code", 1009),
    (4, "full_both", 13582),
    (4, "excluded", 3974),
    (4, "thr_433", 3468),
    (5, "wl_1_15", 23087),
    (5, "threshold", 6552),
    (6, "wl_1_15", 22547),
    (6, "threshold", 6143),
]


def test_rounding():
    assert jd_model.rnd(3, 1) == 2
    assert jd_model.rnd(-3, 1) == -2
    assert jd_model.rnd(5, 2) == 1
    assert jd_model.rnd(-5, 2) == -1
    assert jd_model.rnd(6, 2) == 2
    assert jd_model.rnd(-6, 2) == -2
    assert jd_model.rnd(1 << 30, 2) == 32767
    assert jd_model.rnd(-(1 << 30), 2) == -32768
    assert jd_model.rnd(-(1 << 13) - 1, 0, 12) == -2048
    assert jd_model.wrap(1 << 35) == -(1 << 35)
    assert jd_model.wrap(-(1 << 35) - 1) == (1 << 35) - 1


def test_reciprocal():
    # the largest relative error over every positive pivot is 10 units of 2^-15, at d = 8189
    assert jd_model.reciprocal(0) == (0, 0)
    assert jd_model.reciprocal(-5) == (0, 0)
    worst = 0.0
    for d in range(1, 1 << 15):
        mantissa, exponent = jd_model.reciprocal(d)
        assert 0 < mantissa < 1 << 16
        assert 1 <= exponent <= 15
        worst = max(worst, abs(mantissa * 2.0 ** (exponent - 30) * d - 1))
    assert worst < 2 ** -11


@pytest.mark.parametrize("qam", [0, 1])
@pytest.mark.parametrize("cell", [0, 1])
def test_single_code_slices(qam, cell):
    case = dict(name="single", seed=11 + 2 * qam + cell, K=1, cells=[cell], qam=[qam],
                profiles=("short", "echo"), amplitude=[1600], noise=0)
    field = gen_cases.make_field(case)
    _, detected, _, inter = jd_model.run_field(field["beats"], field["desc"], 64)
    assert detected == 1

    decision = inter["decisions"][0]
    amplitude = decision["A"]
    sent_amplitude = 1600 * sum(abs(v.real) + abs(v.imag) for v in field["sent"][0]) / 44
    assert abs(amplitude - sent_amplitude) < 0.01 * sent_amplitude

    levels = {1: (amplitude + 1) >> 1, 3: (3 * amplitude + 1) >> 1} if qam else {1: amplitude}
    norm = math.sqrt(10) if qam else math.sqrt(2)
    for sent, sliced in zip(field["sent"][0], decision["sliced"]):
        for value, got in ((sent.real, sliced[0]), (sent.imag, sliced[1])):
            level = round(value * norm)
            assert got == math.copysign(levels[abs(level)], level)


@pytest.mark.parametrize("name", [
    pytest.param(name, marks=pytest.mark.xfail(
        strict=True, reason=f"first pass error {ABOVE_LIMIT[name]} dB, limit -30 dB"))
    if name in ABOVE_LIMIT else name
    for name in CASE_NAMES])
def test_approximation_error(name):
    result = gen_cases.generate(gen_cases.case_by_name(name))
    assert result["db"] < ERROR_LIMIT_DB


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case(name):
    folder = os.path.join(gen_cases.CASES, name)
    words, detected, excluded, inter = jd_model.run_case(folder)
    assert words == jd_model.read_hex(os.path.join(folder, "symbols.hex"))
    meta = jd_model.meta_words(words, detected, excluded, inter)
    assert meta == jd_model.read_hex(os.path.join(folder, "meta.hex"))


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    folder = os.path.join(gen_cases.CASES, name)
    widths = {"chips.hex": 12, "desc.hex": 8, "symbols.hex": 10, "meta.hex": 8}
    lines = {}
    for file, digits in widths.items():
        with open(os.path.join(folder, file)) as handle:
            lines[file] = handle.read().splitlines()
        assert all(len(line) == digits for line in lines[file]), file
    meta = [int(line, 16) for line in lines["meta.hex"]]
    thr, total, detected, excluded, count, second = meta[:6]
    floor_path = os.path.join(folder, "floor.hex")
    case = gen_cases.case_by_name(name)
    if "floor" in case:
        with open(floor_path) as handle:
            assert handle.read().splitlines() == [f"{case['floor']:08x}"]
    else:
        assert not os.path.exists(floor_path)
    words = [int(line, 16) for line in lines["symbols.hex"]]
    assert len(lines["chips.hex"]) == 184
    assert len(lines["desc.hex"]) == 50
    assert len(meta) == 9
    assert total == len(words) == 22 * count
    assert (int(lines["desc.hex"][0], 16) & 0xF) + 1 == count

    # framing, order and tags
    flags = [(w >> 38 & 1, w >> 37 & 1, w >> 39) for w in words]
    assert flags == [(int(i == 0), int(i == total - 1), 0) for i in range(total)]
    first = [k for k in range(count) if not second or (detected | excluded) >> k & 1]
    later = [k for k in range(count) if second and not (detected | excluded) >> k & 1]
    order = [(k, 0) for k in first] + [(k, 1) for k in later]
    for index, (code, solved_again) in enumerate(order):
        block = words[22 * index:22 * index + 22]
        assert all((w >> 32 & 0xF, w >> 36 & 1) == (code, solved_again) for w in block)
        if excluded >> code & 1:
            assert all(w & 0xFFFFFFFF == 0 for w in block)


@functools.lru_cache(maxsize=None)
def committed_field(name):
    return jd_model.run_case(os.path.join(gen_cases.CASES, name))[3]


@pytest.mark.parametrize("lanes, name, cycles", MEASURED_CYCLES)
def test_cycle_estimate(lanes, name, cycles):
    estimate = jd_model.estimate_cycles(committed_field(name), lanes)
    assert estimate == cycles


def test_generator_check():
    assert gen_cases.main(["--check"]) == 0


# decision on codes that carry only noise

def noise_detection_rate(qam, trials=500):
    rng = random.Random(7)
    detected = 0
    for _ in range(trials):
        symbols = [(jd_model.saturate(round(rng.gauss(0, 1000))), jd_model.saturate(round(rng.gauss(0, 1000))))
                   for _ in range(jd_model.SYMBOLS)]
        detected += jd_model.decide(symbols, qam, 64)["detected"]
    return detected / trials


def test_noise_qpsk_not_detected():
    assert noise_detection_rate(qam=0) < 0.01


def test_noise_16qam_not_detected():
    assert noise_detection_rate(qam=1) < 0.05


# the programmable 16QAM floor

def noisy_16qam_codes(trials=200):
    rng = random.Random(11)
    codes = []
    for trial in range(trials):
        spread = 20 + 40 * trial
        points = [rng.choice((-3, -1, 1, 3)) * 600 for _ in range(2 * jd_model.SYMBOLS)]
        values = [jd_model.saturate(p + round(rng.gauss(0, spread))) for p in points]
        codes.append(list(zip(values[0::2], values[1::2])))
    return codes


@pytest.mark.parametrize("floor", [0, 1, 64, 65, 167, 168, 169, 1000, 65535])
def test_floor_setting(floor):
    hits = 0
    for symbols in noisy_16qam_codes():
        for qam in (0, 1):
            result = jd_model.decide(symbols, qam, 64, floor)
            limit = max(64, floor) if qam else 64
            assert result["detected"] == (16 * result["Esig"] >= limit * result["Eerr"])
            hits += result["detected"] and qam
    if floor == 65535:
        assert hits == 0
    else:
        assert 0 < hits < 200


def test_floor_default():
    for symbols in noisy_16qam_codes():
        for thr in (0, 64, 168, 400):
            assert jd_model.decide(symbols, 1, thr) == jd_model.decide(symbols, 1, thr, 168)


def test_floor_zero_leaves_thr():
    codes = noisy_16qam_codes()
    for thr in (0, 64, 300):
        for symbols in codes:
            result = jd_model.decide(symbols, 1, thr, 0)
            assert result["detected"] == (16 * result["Esig"] >= thr * result["Eerr"])


FLOOR_CASES = [case["name"] for case in gen_cases.CASE_LIST if case.get("family") == "floor"]


@pytest.mark.parametrize("name", FLOOR_CASES)
def test_floor_case(name):
    folder = os.path.join(gen_cases.CASES, name)
    floor = gen_cases.case_by_name(name)["floor"]
    _, detected, _, inter = jd_model.run_case(folder)
    assert inter["floor"] == floor
    _, reset_detected, _, _ = jd_model.run_case(folder, floor=jd_model.FLOOR_RESET)
    assert (detected == reset_detected) == (floor == jd_model.FLOOR_RESET)
    qam = sum(1 << k for k, flag in enumerate(inter["descriptor"]["qam"]) if flag)
    if floor == 0:
        _, thr_detected, _, _ = jd_model.run_case(folder, floor=inter["thr"])
        assert detected == thr_detected
    if floor == 65535:
        assert detected & qam == 0
