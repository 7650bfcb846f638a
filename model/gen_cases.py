#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import jd_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TAP_RMS = 350.0


# codes and channels

def ovsf(index):
    code = [1]
    for level in range(4):
        bit = (index >> (3 - level)) & 1
        code = code + ([-c for c in code] if bit else code)
    return code


def effective_code(walsh, scrambling, rotation):
    # chip c gets j^c on top of the code's own rotation
    return [(walsh[c] * scrambling[c], (rotation + c) % 4) for c in range(model.SF)]


def code_chips(code):
    values = []
    for sign, power in code:
        value = model.CHIP_VALUES[power]
        values.append((sign * value[0], sign * value[1]))
    return values


def code_word(chips):
    word = 0
    for c, value in enumerate(chips):
        word |= model.CHIP_VALUES.index(value) << (2 * c)
    return word


PROFILES = {
    "short": ((0, 1, 2, 3), (0, -3, -6, -9)),
    "echo": ((0, 4), (0, -10)),
    "sight": ((0, 1, 3), (0, -10, -20)),
}


def random_channel(rng, profile):
    # one Rayleigh snapshot of the power delay profile
    delays, powers = PROFILES[profile]
    taps = [0j] * model.TAPS
    for delay, power in zip(delays, powers):
        taps[delay] = complex(gauss(rng), gauss(rng)) * 10 ** (power / 20)
    norm = math.sqrt(sum(abs(v) ** 2 for v in taps) / model.TAPS)
    return [(round(v.real * TAP_RMS / norm), round(v.imag * TAP_RMS / norm)) for v in taps]


def gauss(rng):
    return math.sqrt(-2 * math.log(1 - rng.random())) * math.cos(2 * math.pi * rng.random())


# symbols

def constellation(qam):
    if qam:
        levels = (-3, -1, 1, 3)
        return [complex(i, q) / math.sqrt(10) for i in levels for q in levels]
    return [complex(i, q) / math.sqrt(2) for i in (-1, 1) for q in (-1, 1)]


def symbol_indices(rng, qam, pattern):
    size = 16 if qam else 4
    if pattern == "alternate":
        return [size - 1 if n % 2 == 0 else 0 for n in range(model.SYMBOLS)]
    if pattern == "every":
        order = list(range(size))
        rng.shuffle(order)
        return order + [rng.randrange(size) for _ in range(model.SYMBOLS - size)]
    return [rng.randrange(size) for _ in range(model.SYMBOLS)]


# field synthesis

def make_field(case):
    rng = random.Random(case["seed"])
    count = case["K"]
    cells = case["cells"]
    qam = case["qam"]

    scrambling = [[1 if rng.random() < 0.5 else -1 for _ in range(model.SF)] for _ in range(2)]
    channels = case.get("channels") or [random_channel(rng, profile) for profile in case["profiles"]]

    codes = []
    used = {0: [], 1: []}
    for k in range(count):
        cell = cells[k]
        if "codes" in case:
            code = case["codes"][k]
        elif k in case.get("twins", {}):
            code = codes[case["twins"][k]]
        else:
            walsh = rng.choice([w for w in range(model.SF) if w not in used[cell]])
            used[cell].append(walsh)
            code = code_chips(effective_code(ovsf(walsh), scrambling[cell], rng.randrange(4)))
        codes.append(code)

    points = []
    sent = []
    for k in range(count):
        table = constellation(qam[k])
        indices = symbol_indices(rng, qam[k], case.get("pattern", "random"))
        scale = case["amplitude"][k] / (1 << (model.X_FRAC + 2))
        points.append([table[i] * scale for i in indices])
        sent.append([table[i] for i in indices])

    clean = [0j] * model.CHIPS
    for k in range(count):
        taps = [complex(*v) for v in channels[cells[k]]]
        chips = [complex(*v) for v in codes[k]]
        response = [sum(chips[t - w] * taps[w] for w in range(model.TAPS) if 0 <= t - w < model.SF)
                    for t in range(model.SPAN)]
        for n in range(model.SYMBOLS):
            for t in range(model.SPAN):
                clean[model.SF * n + t] += response[t] * points[k][n]
    noise = [complex(gauss(rng), gauss(rng)) * case["noise"] for _ in range(model.CHIPS)]

    def quantize(values):
        return [(max(-2048, min(2047, round(v.real))), max(-2048, min(2047, round(v.imag))))
                for v in values]

    received = quantize([c + z for c, z in zip(clean, noise)])
    noiseless = quantize(clean)
    junk = case.get("junk", True)

    def filler(bits):
        return rng.getrandbits(bits) if junk else 0

    spare = (model.signed(filler(12), 12), model.signed(filler(12), 12))

    desc = [(count - 1) | filler(28) << 4]
    for k in range(16):
        desc.append(code_word(codes[k]) if k < count else filler(32))
    word = 0
    for k in range(16):
        if k < count:
            word |= cells[k] << k | qam[k] << (16 + k)
        else:
            word |= filler(1) << k | filler(1) << (16 + k)
    desc.append(word)
    for cell in (0, 1):
        for i, q in channels[cell]:
            desc.append((i & 0xFFF) | (q & 0xFFF) << 12 | filler(8) << 24)

    return {
        "beats": model.pack_beats(received + [spare]),
        "clean_beats": model.pack_beats(noiseless + [spare]),
        "desc": desc,
        "sent": sent,
        "saturated": sum(1 for v in received for c in v if abs(c) >= 2047),
        "rms": math.sqrt(sum(c * c for v in received for c in v) / (2 * model.CHIPS)),
    }


# case list

def mixed(count, pattern):
    return [int(c) for c in (pattern * count)[:count]]


CASE_LIST = [
    dict(name="wl_1_15", seed=3049, K=16, cells=mixed(16, "01"), qam=[0] * 16,
         profiles=("short", "echo"), amplitude=[1600] + [70] * 15, noise=60,
         expect=(1, 0, True),
         text="one strong code against fifteen weak codes in noise, 8 serving and 8 neighbor"),
    dict(name="wl_8_8", seed=1062, K=16, cells=mixed(16, "01"), qam=mixed(16, "0010"),
         profiles=("short", "sight"), amplitude=[700, 70] * 8, noise=80,
         expect=(8, 0, True),
         text="eight strong and eight weak codes in noise, 8 serving and 8 neighbor"),
    dict(name="wl_15_1", seed=2094, K=16, cells=mixed(16, "01"), qam=[0] * 16,
         profiles=("sight", "short"), amplitude=[500] * 15 + [40], noise=30,
         expect=(15, 0, True),
         text="fifteen strong codes and one weak code in noise, 8 serving and 8 neighbor"),
    dict(name="wl_none", seed=104, K=16, cells=mixed(16, "01"), qam=[0] * 16,
         profiles=("short", "short"), amplitude=[120] * 16, noise=400,
         expect=(0, 0, False),
         text="sixteen codes below the threshold, 8 serving and 8 neighbor"),
    dict(name="wl_all", seed=105, K=16, cells=[0] * 16, qam=mixed(16, "01"),
         profiles=("short", "echo"), amplitude=[400] * 16, noise=20,
         expect=(16, 0, False),
         text="sixteen serving cell codes, all above the threshold"),
    dict(name="one_code", seed=201, K=1, cells=[0], qam=[0], profiles=("short", "echo"),
         amplitude=[1600], noise=40, junk=False, expect=(1, 0, False),
         text="one QPSK code of the serving cell"),
    dict(name="full_serving", seed=202, K=16, cells=[0] * 16, qam=mixed(16, "0110"),
         profiles=("short", "echo"), amplitude=[500, 450, 400, 350, 300, 250, 200, 150] * 2, noise=70,
         expect=None,
         text="sixteen serving cell codes, QPSK and 16QAM, amplitudes spread over 10 dB"),
    dict(name="full_both", seed=203, K=16, cells=mixed(16, "0011"), qam=mixed(16, "0101"),
         profiles=("echo", "short"), amplitude=[500, 450, 400, 350, 300, 250, 200, 150] * 2, noise=70,
         expect=None,
         text="sixteen codes of both cells, QPSK and 16QAM, amplitudes spread over 10 dB"),
    dict(name="two_tap", seed=204, K=1, cells=[0], qam=[0],
         channels=[[(700, 0)] + [(0, 0)] * 14 + [(700, 0)], [(0, 0)] * 16],
         codes=[[(1, 0)] * 16], amplitude=[4400], noise=0, pattern="alternate",
         expect=(1, 0, False),
         text="all-ones code through two equal taps at delays 0 and 15, alternating symbols"),
    dict(name="excluded", seed=205, K=4, cells=[0, 0, 0, 1], qam=[0, 0, 1, 0],
         profiles=("short", "echo"),
         twins={2: 1}, amplitude=[900, 600, 600, 900], noise=10,
         expect=(2, 1, True),
         text="codes 1 and 2 identical, so code 2 is excluded"),
    dict(name="qam_edge", seed=206, K=8, cells=mixed(8, "01"), qam=[1] * 8,
         profiles=("short", "sight"),
         amplitude=[800] * 8, noise=0, pattern="every", expect=(8, 0, False),
         text="eight noiseless 16QAM codes, each covering all 16 points"),
    dict(name="two_codes", seed=301, K=2, cells=[0, 1], qam=[1, 0], profiles=("echo", "short"),
         amplitude=[1400, 60], noise=60, expect=(1, 0, True),
         text="one strong 16QAM code and one weak QPSK code of the other cell"),
    dict(name="threshold", seed=302, K=6, cells=mixed(6, "001"), qam=mixed(6, "01"),
         profiles=("short", "sight"), amplitude=[900, 800, 700, 600, 500, 400], noise=60, thr=1000,
         expect=None,
         text="six codes with THR = 1000 instead of the reset value"),
    dict(name="saturate", seed=303, K=4, cells=[0, 0, 1, 1], qam=[0, 1, 0, 1],
         channels=[[(1200, -1200), (-1200, -1200), (1200, 1200), (-1200, 1200),
                    (1200, -1200), (1200, 1200), (-1200, -1200), (1200, -1200)] + [(0, 0)] * 8,
                   [(2047, -1500)] + [(0, 0)] * 3 + [(-600, 900)] + [(0, 0)] * 11],
         amplitude=[900, 700, 1200, 900], noise=0, expect=(3, 1, False),
         text="large taps and symbols that saturate chips, responses, y and R0, so that "
              "code 1 is excluded and no code remains for the second pass"),
    dict(name="excluded_gap", seed=4001, K=16, cells=[0] * 16, qam=[0] * 16, profiles=("short", "echo"),
         twins={3: 2}, amplitude=[1600] + [70] * 15, noise=60, expect=(1, 1, True),
         text="one strong code against fifteen weak serving cell codes, with code 3 equal to code 2, so "
              "that code 3 is excluded in the first pass and the second pass list of fourteen codes "
              "skips it"),
]

# one field at many thresholds
# The seed gives ratios 16 Esig / Eerr of 8140.8, exactly 432 and 43.9. The thresholds sit at and around
# them, so that each bit of THR, set or clear, changes the detected codes of some case.
THR_FIELD = dict(seed=498, K=3, cells=[0, 1, 0], qam=[0, 1, 0], profiles=("short", "echo"),
                 amplitude=[1400, 300, 60], noise=60, expect=None)
THR_VALUES = [0, 43, 44, 64, 414, 432, 433, 434, 8140, 8141, 8192, 16384, 32768, 65535]

CASE_LIST += [dict(THR_FIELD, name=f"thr_{value}", thr=value, family="thr") for value in THR_VALUES]

# one field at many 16QAM floors, with THR at its reset value
# The seed and amplitudes give 16QAM ratios of 6028.7, 167.1, 168.2 and 105.1, so that the floors 0, 167,
# 169 and 65535 each detect other codes than 168 does, and each bit of FLOOR, set or clear, changes the
# detected codes of some case. The QPSK code is detected at every floor.
FLOOR_FIELD = dict(seed=504, K=5, cells=[0, 1, 0, 1, 0], qam=[1, 1, 1, 1, 0], profiles=("short", "echo"),
                   amplitude=[1400, 87, 107, 87, 591], noise=60, expect=None)
FLOOR_VALUES = [0, 74, 112, 167, 168, 169, 2048, 6030, 8192, 16384, 32768, 65535]

CASE_LIST += [dict(FLOOR_FIELD, name=f"floor_{value}", floor=value, family="floor") for value in FLOOR_VALUES]


def case_by_name(name):
    for case in CASE_LIST:
        if case["name"] == name:
            return case
    raise KeyError(name)


# generation

def generate(case):
    field = make_field(case)
    thr = case.get("thr", 64)
    floor = case.get("floor", model.FLOOR_RESET)
    words, detected, excluded, inter = model.run_field(field["beats"], field["desc"], thr, floor)
    _, _, _, clean = model.run_field(field["clean_beats"], field["desc"], thr, floor)
    clean["chips"] = model.unpack_beats(field["clean_beats"])
    db, largest = model.approximation_error(clean)
    responses = inter["responses"]
    peak = max(abs(c) for response in responses for v in response for c in v)
    return {
        "case": case, "field": field, "thr": thr, "floor": floor, "words": words, "detected": detected,
        "excluded": excluded, "inter": inter, "db": db, "largest": largest,
        "response_peak": peak,
        "meta": model.meta_words(words, detected, excluded, inter),
    }


def expectation_errors(result):
    case = result["case"]
    errors = []
    if case.get("expect"):
        detected, excluded, second = case["expect"]
        got = (bin(result["detected"]).count("1"), bin(result["excluded"]).count("1"),
               result["inter"]["second_pass"])
        if got != (detected, excluded, second):
            errors.append(f"{case['name']}: detected, excluded, second pass {got}, "
                          f"expected {(detected, excluded, second)}")
    if case["name"] != "saturate" and result["response_peak"] >= 2047:
        errors.append(f"{case['name']}: response saturates")
    return errors


def family_ratios(results, family):
    members = [r for r in results if r["case"].get("family") == family]
    decisions = members[0]["inter"]["decisions"]
    return {k: (16 * d["Esig"], d["Eerr"]) for k, d in sorted(decisions.items())}


def threshold_ratios(results):
    return family_ratios(results, "thr")


def threshold_errors(results):
    members = [r for r in results if r["case"].get("family") == "thr"]
    errors = []
    for r in members[1:]:
        if r["field"]["beats"] != members[0]["field"]["beats"] or r["field"]["desc"] != members[0]["field"]["desc"]:
            errors.append(f"{r['case']['name']}: field differs from {members[0]['case']['name']}")
    ratios = threshold_ratios(results)

    def detected(thr):
        return {k for k, (signal, error) in ratios.items() if signal >= thr * error}

    for r in members:
        if sum(1 << k for k in detected(r["thr"])) != r["detected"]:
            errors.append(f"{r['case']['name']}: detected codes disagree with the ratios")

    # a bit stuck at 0 or 1 anywhere on the threshold path must change some member's codes
    for bit in range(16):
        for level in (0, 1):
            if not any((r["thr"] >> bit) & 1 != level and detected(r["thr"]) != detected(r["thr"] ^ (1 << bit))
                       for r in members):
                errors.append(f"thr family: THR bit {bit} stuck at {level} changes no detected codes")
    return errors


def floor_errors(results):
    members = [r for r in results if r["case"].get("family") == "floor"]
    errors = []
    for r in members[1:]:
        if r["field"]["beats"] != members[0]["field"]["beats"] or r["field"]["desc"] != members[0]["field"]["desc"]:
            errors.append(f"{r['case']['name']}: field differs from {members[0]['case']['name']}")
    ratios = family_ratios(results, "floor")
    qam = members[0]["inter"]["descriptor"]["qam"]
    thr = members[0]["thr"]

    def detected(floor):
        return {k for k, (signal, error) in ratios.items()
                if signal >= (max(thr, floor) if qam[k] else thr) * error}

    for r in members:
        if r["thr"] != thr:
            errors.append(f"{r['case']['name']}: THR {r['thr']}, the family's is {thr}")
        if sum(1 << k for k in detected(r["floor"])) != r["detected"]:
            errors.append(f"{r['case']['name']}: detected codes disagree with the ratios")
        if r["floor"] != model.FLOOR_RESET and detected(r["floor"]) == detected(model.FLOOR_RESET):
            errors.append(f"{r['case']['name']}: detects the same codes as the reset floor")

    # a bit stuck at 0 or 1 anywhere on the floor path must change some member's codes
    for bit in range(16):
        for level in (0, 1):
            if not any((r["floor"] >> bit) & 1 != level
                       and detected(r["floor"]) != detected(r["floor"] ^ (1 << bit)) for r in members):
                errors.append(f"floor family: FLOOR bit {bit} stuck at {level} changes no detected codes")
    return errors


def write_case(result, folder):
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "chips.hex"), result["field"]["beats"], 12)
    model.write_hex(os.path.join(folder, "desc.hex"), result["field"]["desc"], 8)
    model.write_hex(os.path.join(folder, "symbols.hex"), result["words"], 10)
    model.write_hex(os.path.join(folder, "meta.hex"), result["meta"], 8)
    if "floor" in result["case"]:
        model.write_hex(os.path.join(folder, "floor.hex"), [result["floor"]], 8)


def table_rows(results):
    rows = []
    for r in results:
        inter = r["inter"]
        db = "n/a" if r["db"] is None else f"{r['db']:.1f}"
        largest = "n/a" if r["largest"] is None else f"{r['largest']:.1f}"
        rows.append((r["case"]["name"], str(inter["descriptor"]["K"]), str(r["thr"]), str(r["floor"]),
                     f"{bin(r['detected']).count('1')} ({r['detected']:04x})",
                     f"{bin(r['excluded']).count('1')} ({r['excluded']:04x})",
                     "yes" if inter["second_pass"] else "no", db, largest,
                     f"{r['field']['rms']:.0f}", str(r["field"]["saturated"]),
                     str(model.estimate_cycles(inter, 4))))
    return rows


HEADER = ("case", "K", "THR", "FLOOR", "detected", "excluded", "pass 2", "error dB",
          "max error", "chip RMS", "saturated", "cycles")


def readme(results):
    lines = [
        "Test cases",
        "==========",
        "",
        "The files in this folder are generated by ``model/gen_cases.py`` from fixed",
        "seeds and must not be edited. ``python3 model/gen_cases.py`` writes them again",
        "and ``python3 model/gen_cases.py --check`` compares a fresh run with them.",
        "",
        "Every case folder holds four files that the testbench reads, and the",
        "``floor_*`` cases a fifth, ``floor.hex``. A case without it is run at the",
        "reset ``FLOOR`` of 168.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 18 82",
        "",
        "   * - file",
        "     - content",
        "   * - ``chips.hex``",
        "     - 184 chip beats of 12 hex digits, packed as on ``chip_data``",
        "   * - ``desc.hex``",
        "     - the 50 descriptor words, 8 hex digits each",
        "   * - ``symbols.hex``",
        "     - the ``22 K`` expected ``sym_data`` words in output order, 10 hex digits",
        "   * - ``meta.hex``",
        "     - THR, number of symbols, detected mask, excluded mask, K, 1 if the",
        "       second pass runs, and the field cycles of the schedule at 4, 5 and 6",
        "       lanes with the demapper always ready, 8 hex digits each",
        "   * - ``floor.hex``",
        "     - ``FLOOR``, one word of 8 hex digits",
        "",
        "Bits that the interface ignores are filled with random values, except in",
        "``one_code``: the upper bits of descriptor words 0 and 18 to 49, the words",
        "and mask bits of inactive codes, and the unused second chip of beat 183.",
        "",
        "Cases",
        "-----",
        "",
        "Channels are single Rayleigh draws of short power delay profiles (up to",
        "four paths within 16 taps), scaled to a tap RMS of 350 over the 16 taps.",
        "Codes are OVSF codes of length 16 times a cell scrambling sequence, times",
        "``j`` to the power of the chip index and a code rotation. The seeds of",
        "``wl_1_15``, ``wl_8_8`` and ``wl_15_1`` were chosen so that exactly the",
        "strong codes are detected. With 16 codes in two cells this needs a field",
        "on which the first pass is close to zero forcing, which most such fields",
        "are not (see ``wl_none`` and ``full_both`` below).",
        "",
    ]
    for r in results:
        if r["case"].get("family"):
            continue
        lines.append(f"``{r['case']['name']}``")
        lines.append(f"   {r['case']['text'][0].upper()}{r['case']['text'][1:]}.")
        lines.append("")
    ratios = threshold_ratios(results)
    values = [r["thr"] for r in results if r["case"].get("family") == "thr"]
    ties = [(k, thr) for thr in values for k, (signal, error) in ratios.items() if signal == thr * error]
    text = (f"One field of three codes (QPSK serving, 16QAM neighbor, QPSK serving) at the thresholds "
            f"{', '.join(str(v) for v in values[:-1])} and {values[-1]}, named after THR. The codes' ratios "
            f"16 Esig / Eerr are {', '.join(f'{signal / error:.2f}' for signal, error in ratios.values())}, "
            f"so that every bit of THR, set or clear, changes the detected codes in at least one case when "
            f"it is inverted.")
    text += "".join(f" At THR {thr} code {k} is detected with 16 Esig equal to THR Eerr." for k, thr in ties)
    lines.append("``thr_*``")
    lines += textwrap.wrap(text, 79, initial_indent="   ", subsequent_indent="   ")
    lines.append("")
    ratios = family_ratios(results, "floor")
    members = [r for r in results if r["case"].get("family") == "floor"]
    descriptor = members[0]["inter"]["descriptor"]
    kinds = []
    for k in sorted(ratios):
        modulation = "16QAM" if descriptor["qam"][k] else "QPSK"
        kinds.append(f"{modulation} {'neighbor' if descriptor['cells'][k] else 'serving'}")
    values = [r["floor"] for r in members]
    text = (f"One field of {len(ratios)} codes ({', '.join(kinds)}) at THR {members[0]['thr']} and the floors "
            f"{', '.join(str(v) for v in values[:-1])} and {values[-1]}, named after FLOOR. The codes' ratios "
            f"16 Esig / Eerr are {', '.join(f'{signal / error:.2f}' for signal, error in ratios.values())}. "
            f"At every floor but 168 the detected codes differ from those at 168, and every bit of FLOOR, set "
            f"or clear, changes the detected codes in at least one case when it is inverted.")
    lines.append("``floor_*``")
    lines += textwrap.wrap(text, 79, initial_indent="   ", subsequent_indent="   ")
    lines.append("")
    lines += [
        "Results",
        "-------",
        "",
        "The table was written by the generator together with the files. The error",
        "is the normalized RMS error of the first pass symbols against the exact",
        "zero-forcing solution in floating point, computed on the same field without",
        "noise and leaving out excluded codes. The maximum error is the largest I or",
        "Q error in LSB of the symbol format. Chip RMS is per component, and",
        "saturated counts the received chip components at -2048 or +2047. The",
        "specification's pass limit for the error is -30 dB. Cycles is the model's",
        "count of the field's cycles at ``LANES`` = 4 with the demapper always",
        "ready, the count that ``LAST_FIELD`` reports for the field.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [HEADER] + table_rows(results):
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def write_all(folder, results):
    for result in results:
        write_case(result, os.path.join(folder, result["case"]["name"]))
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(readme(results))


def print_table(results):
    rows = [HEADER] + table_rows(results)
    widths = [max(len(row[i]) for row in rows) for i in range(len(HEADER))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))


def compare(fresh, committed):
    differences = []
    for root, _, files in os.walk(fresh):
        for name in files:
            path = os.path.relpath(os.path.join(root, name), fresh)
            other = os.path.join(committed, path)
            if not os.path.exists(other):
                differences.append(f"missing {path}")
            elif not filecmp.cmp(os.path.join(root, name), other, shallow=False):
                differences.append(f"differs {path}")
    for root, _, files in os.walk(committed):
        for name in files:
            path = os.path.relpath(os.path.join(root, name), committed)
            if not os.path.exists(os.path.join(fresh, path)):
                differences.append(f"extra {path}")
    return sorted(differences)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    args = parser.parse_args(argv)

    results = [generate(case) for case in CASE_LIST]
    print_table(results)
    errors = [e for r in results for e in expectation_errors(r)] + threshold_errors(results) + floor_errors(results)
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1

    if args.check:
        with tempfile.TemporaryDirectory() as folder:
            write_all(folder, results)
            differences = compare(folder, CASES)
        for line in differences:
            print(f"CHECK {line}")
        print(f"CHECK {'failed' if differences else 'passed'}: "
              f"{len(differences)} files differ from tests/cases")
        return 1 if differences else 0

    write_all(CASES, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
