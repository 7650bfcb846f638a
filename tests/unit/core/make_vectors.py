#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import reference as ref  # noqa: E402
import jd_model as model  # noqa: E402

FILL48 = 0xA5A5A5A5A5A5
DESC_BASE = 184
AMPLITUDE_BASE = 184


def write(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def pack_chip(value):
    return (value[0] & 0xFFF) | (value[1] & 0xFFF) << 12


def pack_pair(first, second):
    return pack_chip(first) | pack_chip(second) << 24


def pack_symbol(value):
    return (value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16


def chip_words(chips):
    padded = list(chips) + [(0, 0)] * (368 - len(chips))
    return [pack_pair(padded[2 * m], padded[2 * m + 1]) for m in range(184)]


def response_words(response):
    padded = list(response) + [(0, 0)]
    return [pack_pair(padded[2 * p], padded[2 * p + 1]) for p in range(16)]


def symbol_image(columns, rng):
    """columns: {compact index: 22 symbols}"""
    image = [rng.getrandbits(64) for _ in range(256)]
    for n in range(22):
        for a in range(16):
            word = 8 * n + (a >> 1)
            value = pack_symbol(columns[a][n]) if a in columns else rng.getrandbits(32)
            shift = 32 * (a & 1)
            image[word] = image[word] & ~(0xFFFFFFFF << shift) | value << shift
    return image


def random_taps(rng, style):
    if style == "full":
        return [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(16)]
    if style == "edge":
        return [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(16)]
    return [(rng.randrange(-400, 400), rng.randrange(-400, 400)) for _ in range(16)]


# builder

def builder_vectors(folder, rng, count, style):
    codes = [rng.getrandbits(32) for _ in range(16)]
    cells = rng.getrandbits(16)
    if style == "serving":
        cells = 0
    elif style == "neighbor":
        cells = 0xFFFF
    channels = [random_taps(rng, "edge" if style == "edge" else "full") for _ in range(2)]
    desc = [(count - 1) | rng.getrandbits(28) << 4] + codes
    desc.append(cells | rng.getrandbits(16) << 16)
    for cell in (0, 1):
        desc += [(i & 0xFFF) | (q & 0xFFF) << 12 | rng.getrandbits(8) << 24 for i, q in channels[cell]]
    data = [rng.getrandbits(48) for _ in range(256)]
    data[DESC_BASE:DESC_BASE + 50] = desc
    expected = [FILL48] * 256
    descriptor = model.parse_descriptor(desc)
    responses = model.build(descriptor)
    for k in range(count):
        response = ref.build(codes[k], channels[(cells >> k) & 1])
        if response != responses[k]:
            raise SystemExit(f"{folder}: reference and model disagree on b_{k}")
        expected[16 * k:16 * k + 16] = response_words(response)
    os.makedirs(folder, exist_ok=True)
    write(folder, "data.hex", data, 12)
    write(folder, "response.hex", expected, 12)
    write(folder, "meta.hex", [count, cells], 8)


# decision

def random_symbols(rng, style, qam):
    if style == "edge":
        return [(rng.choice((-32768, 32767, 0, -1, 1)), rng.choice((-32768, 32767, 0, -1)))
                for _ in range(22)]
    if style == "constant":
        return [(0, 0)] * 22
    scale = rng.choice((60, 600, 3000, 20000))
    points = (-3, -1, 1, 3) if qam else (-1, 1)
    noise = rng.choice((0, scale // 20, scale // 4, scale))
    symbols = []
    for _ in range(22):
        value = []
        for _part in range(2):
            v = rng.choice(points) * scale + rng.randint(-noise, noise)
            value.append(max(-32768, min(32767, v)))
        symbols.append(tuple(value))
    return symbols


def decision_vectors(folder, rng, count, style):
    qam = rng.getrandbits(16)
    excluded = rng.getrandbits(16) & rng.getrandbits(16) & ((1 << count) - 1)
    threshold = rng.choice((0, 1, 16, 64, 64, 500, 4000, 65535))
    columns = {}
    detected = 0
    amplitudes = [0] * 16
    for k in range(16):
        kind = style if style != "mixed" else rng.choice(("edge", "random", "random", "random", "constant"))
        columns[k] = random_symbols(rng, kind, (qam >> k) & 1)
        if k < count and not (excluded >> k) & 1:
            amplitude, sliced, hit = ref.decide(columns[k], (qam >> k) & 1, threshold)
            check = model.decide(columns[k], (qam >> k) & 1, threshold)
            if (amplitude, sliced, hit) != (check["A"], check["sliced"], check["detected"]):
                raise SystemExit(f"{folder}: reference and model disagree on code {k}")
            amplitudes[k] = amplitude
            detected |= int(hit) << k
    os.makedirs(folder, exist_ok=True)
    write(folder, "symbol.hex", symbol_image(columns, rng), 16)
    write(folder, "amplitude.hex", amplitudes, 4)
    write(folder, "meta.hex", [count, qam, excluded, threshold, detected, model.FLOOR_RESET], 8)


def tuned_symbols(rng, qam, error_for):
    """22 symbols whose error energy is error_for(Esig), built around exact levels"""
    for _ in range(10000):
        amplitude = rng.randrange(400, 1600, 2)
        if qam:
            levels = [(amplitude // 2, 3 * amplitude // 2) for _ in range(22)]
            levels = [pair if rng.random() < 0.5 else pair[::-1] for pair in levels]
        else:
            levels = [(amplitude, amplitude)] * 22
        signal = sum((i * i + q * q) >> 6 for i, q in levels)
        target = error_for(signal)
        if target is None:
            continue

        # each symbol moves I out and Q in by the same step, so SA and A stay put
        typical = math.sqrt(32 * target / 22)
        steps = [max(1, round(typical * rng.uniform(0.7, 1.3))) for _ in range(21)]
        rest = target - sum(p * p // 32 for p in steps)
        last = [p for p in range(amplitude // 2) if p * p // 32 == rest]
        if rest < 0 or not last:
            continue
        steps.append(last[0])
        symbols = []
        for (level_i, level_q), step in zip(levels, steps):
            if step >= amplitude // 2:
                break
            pair = [level_i + step, level_q - step] if rng.random() < 0.5 else [level_i - step, level_q + step]
            symbols.append(tuple(v if rng.random() < 0.5 else -v for v in pair))
        else:
            check = model.decide(symbols, qam, 0)
            if (check["A"], check["Esig"], check["Eerr"]) == (amplitude, signal, target):
                return symbols
    raise SystemExit("no symbols found for a tuned ratio")


def floor_vectors(folder, rng, threshold, floor=168, kinds=None):
    # 16QAM codes with ratios just below, at and just above 168, and QPSK codes below them
    kinds = kinds or ["tie", "below", "above", "qpsk", "below", "tie", "qpsk", "noise"] * 2
    errors = {
        "tie": lambda signal: 2 * signal // 21 if signal % 21 == 0 else None,
        "below": lambda signal: 16 * signal // 167,
        "above": lambda signal: 16 * signal // 169 + 1,
        "qpsk": lambda signal: 16 * signal // 120,
        "low": lambda signal: 16 * signal // 150,
    }
    qam = 0
    columns = {}
    detected = 0
    amplitudes = [0] * 16
    for k, kind in enumerate(kinds):
        code_qam = int(kind != "qpsk")
        qam |= code_qam << k
        if kind == "noise":
            columns[k] = [(round(rng.gauss(0, 1000)), round(rng.gauss(0, 1000))) for _ in range(22)]
        else:
            columns[k] = tuned_symbols(rng, code_qam, errors[kind])
        amplitude, sliced, hit = ref.decide(columns[k], code_qam, threshold, floor)
        check = model.decide(columns[k], code_qam, threshold, floor)
        if (amplitude, sliced, hit) != (check["A"], check["sliced"], check["detected"]):
            raise SystemExit(f"{folder}: reference and model disagree on code {k}")
        amplitudes[k] = amplitude
        detected |= int(hit) << k
    os.makedirs(folder, exist_ok=True)
    write(folder, "symbol.hex", symbol_image(columns, rng), 16)
    write(folder, "amplitude.hex", amplitudes, 4)
    write(folder, "meta.hex", [16, qam, 0, threshold, detected, floor], 8)


# cancel

def cancel_vectors(folder, rng, style):
    responses = []
    for _ in range(16):
        taps = random_taps(rng, "edge" if style == "edge" else "normal")
        responses.append(ref.build(rng.getrandbits(32), taps))
    chips = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(ref.CHIPS)]
    qam = rng.getrandbits(16)
    detected = rng.getrandbits(16) & rng.getrandbits(16)
    if style == "single":
        detected = 1 << rng.randrange(16)
    elif style == "all":
        detected = 0xFFFF
    if detected == 0:
        detected = 1 << rng.randrange(16)
    columns = {}
    amplitudes = [0] * 16
    for k in range(16):
        columns[k] = random_symbols(rng, "edge" if style == "edge" else "random", (qam >> k) & 1)
        if style == "edge":
            amplitudes[k] = rng.choice((0, 1, 2, 21845, 21846, 32767, rng.randrange(32768)))
        else:
            amplitudes[k] = rng.choice((ref.decide(columns[k], (qam >> k) & 1, 64)[0], rng.randrange(32768)))
    residual = list(chips)
    for k in range(16):
        if (detected >> k) & 1:
            sliced = [(ref.level(i, amplitudes[k], (qam >> k) & 1), ref.level(q, amplitudes[k], (qam >> k) & 1))
                      for i, q in columns[k]]
            expected = ref.cancel(residual, responses[k], sliced)
            check = model.cancel(residual, responses[k], sliced)
            if expected != check:
                raise SystemExit(f"{folder}: reference and model disagree on code {k}")
            residual = expected
    data = [rng.getrandbits(48) for _ in range(256)]
    data[0:184] = chip_words(chips)
    response_image = []
    for k in range(16):
        response_image += response_words(responses[k])
    residual_init = [rng.getrandbits(48) for _ in range(256)]
    for k in range(16):
        residual_init[AMPLITUDE_BASE + k] = amplitudes[k]
    os.makedirs(folder, exist_ok=True)
    write(folder, "data.hex", data, 12)
    write(folder, "response.hex", response_image, 12)
    write(folder, "symbol.hex", symbol_image(columns, rng), 16)
    write(folder, "residual_init.hex", residual_init, 12)
    write(folder, "residual.hex", chip_words(residual), 12)
    write(folder, "meta.hex", [detected, qam], 8)


# core

def core_vectors(folder, case, thr=None):
    words, detected, excluded, inter = model.run_case(case, thr)
    rng = random.Random(7)
    chips = model.read_hex(os.path.join(case, "chips.hex"))
    desc = model.read_hex(os.path.join(case, "desc.hex"))
    data = [rng.getrandbits(48) for _ in range(256)]
    data[0:184] = chips
    data[DESC_BASE:DESC_BASE + 50] = desc
    passes = inter["passes"]
    images = []
    excluded_masks = []
    for run in passes:
        columns = {a: run["x"][k] for a, k in enumerate(run["codes"])}
        images.append(symbol_image(columns, rng))
        excluded_masks.append(sum(1 << k for k in run["excluded"]))
    while len(images) < 2:
        images.append([0] * 256)
        excluded_masks.append(0)
    response_image = [FILL48] * 256
    for k, response in enumerate(inter["responses"]):
        response_image[16 * k:16 * k + 16] = response_words(response)
    residual = chip_words(inter["residual"]) if inter["residual"] is not None else [0] * 184
    count = inter["descriptor"]["K"]
    os.makedirs(folder, exist_ok=True)
    write(folder, "data.hex", data, 12)
    write(folder, "symbols.hex", words, 10)
    write(folder, "x1.hex", images[0], 16)
    write(folder, "x2.hex", images[1], 16)
    write(folder, "response.hex", response_image, 12)
    write(folder, "residual.hex", residual, 12)
    write(folder, "meta.hex", [inter["thr"], len(words), detected, excluded, count,
                               int(inter["second_pass"]), excluded_masks[0], excluded_masks[1], inter["floor"]], 8)


def main():
    parser = argparse.ArgumentParser(description="write the core unit test vectors")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    for index, (count, style) in enumerate([(16, "full"), (1, "full"), (7, "serving"), (9, "neighbor"),
                                            (16, "edge"), (5, "full"), (16, "full"), (12, "full")]):
        builder_vectors(os.path.join(args.out, "builder", f"b{index}"), rng, count, style)
    for index, (count, style) in enumerate([(16, "mixed"), (16, "random"), (1, "random"), (7, "mixed"),
                                            (16, "edge"), (15, "mixed"), (3, "constant"), (16, "mixed")]):
        decision_vectors(os.path.join(args.out, "decision", f"d{index}"), rng, count, style)
    for index, style in enumerate(["random", "single", "all", "edge", "random", "edge"]):
        cancel_vectors(os.path.join(args.out, "cancel", f"c{index}"), rng, style)
    # separate stream, so that the vectors above stay as they were
    tuning = random.Random(args.seed + 1000)
    for threshold in (0, 64, 167, 168, 169):
        floor_vectors(os.path.join(args.out, "decision", f"floor{threshold}"), tuning, threshold)
    # programmed floors, with 16QAM codes at a ratio of 150 that lie between the floor and THR of some pairs
    kinds = ["tie", "below", "above", "qpsk", "low", "tie", "low", "noise"] * 2
    for threshold, floor in ((64, 0), (64, 167), (64, 169), (64, 65535), (160, 0), (160, 140), (167, 169),
                             (168, 169), (169, 167), (168, 0)):
        folder = os.path.join(args.out, "decision", f"floor{threshold}_{floor}")
        floor_vectors(folder, tuning, threshold, floor, kinds)
    cases = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(cases)):
        if os.path.isdir(os.path.join(cases, name)):
            core_vectors(os.path.join(args.out, "core", name), os.path.join(cases, name))


if __name__ == "__main__":
    main()
