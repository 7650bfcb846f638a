#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

SYMBOLS = 22
SF = 16
TAPS = 16
SPAN = SF + TAPS - 1
CHIPS = SF * (SYMBOLS - 1) + SPAN
BEATS = 184
DESC_WORDS = 50
ACC_BITS = 36
L_FRAC = 13
X_FRAC = 10
CHIP_VALUES = ((1, 0), (0, 1), (-1, 0), (0, -1))
FLOOR_RESET = 168


# integer formats

# complex values are (I, Q) tuples of Python ints, so every step is exact

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(value, bits=ACC_BITS):
    return signed(value, bits)


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd(value, shift, bits=16):
    if shift > 0:
        magnitude = (abs(value) + (1 << (shift - 1))) >> shift
        value = magnitude if value >= 0 else -magnitude
    return saturate(value, bits)


def crnd(value, shift, bits=16):
    return (rnd(value[0], shift, bits), rnd(value[1], shift, bits))


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def mul_conj(a, b):
    """a * conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj_mul(a, b):
    """conj(a) * b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def accumulate(start, shift, minus=(), plus=()):
    """Lane accumulator: (start << shift) - sum(minus) + sum(plus), wrapped."""
    acc_i = start[0] << shift
    acc_q = start[1] << shift
    for p in minus:
        acc_i -= p[0]
        acc_q -= p[1]
    for p in plus:
        acc_i += p[0]
        acc_q += p[1]
    return (wrap(acc_i), wrap(acc_q))


ZERO = (0, 0)


# stream formats

def unpack_beats(beats):
    chips = []
    for beat in beats:
        for half in (0, 24):
            chips.append((signed(beat >> half, 12), signed(beat >> (half + 12), 12)))
    return chips[:CHIPS]


def pack_beats(chips):
    padded = list(chips) + [ZERO] * (2 * BEATS - len(chips))
    beats = []
    for m in range(BEATS):
        word = 0
        for half, (i, q) in zip((0, 24), padded[2 * m:2 * m + 2]):
            word |= (i & 0xFFF) << half
            word |= (q & 0xFFF) << (half + 12)
        beats.append(word)
    return beats


def parse_descriptor(words):
    active = (words[0] & 0xF) + 1
    codes = []
    for k in range(active):
        word = words[1 + k]
        codes.append([CHIP_VALUES[(word >> (2 * c)) & 3] for c in range(SF)])
    cells = [(words[17] >> k) & 1 for k in range(active)]
    qam = [(words[17] >> (16 + k)) & 1 for k in range(active)]
    channels = []
    for base in (18, 34):
        channels.append([(signed(words[base + w], 12), signed(words[base + w] >> 12, 12))
                         for w in range(TAPS)])
    return {"K": active, "codes": codes, "cells": cells, "qam": qam, "channels": channels}


# build

def build(descriptor):
    responses = []
    for k in range(descriptor["K"]):
        code = descriptor["codes"][k]
        taps = descriptor["channels"][descriptor["cells"][k]]
        response = []
        for t in range(SPAN):
            terms = [mul(code[t - w], taps[w]) for w in range(TAPS) if 0 <= t - w < SF]
            response.append(crnd(accumulate(ZERO, 0, plus=terms), 2, 12))
        responses.append(response)
    return responses


# match and correlate

def match(responses, codes, chips):
    y = []
    for n in range(SYMBOLS):
        row = []
        for k in codes:
            b = responses[k]
            terms = [conj_mul(b[t], chips[SF * n + t]) for t in range(SPAN)]
            row.append(crnd(accumulate(ZERO, 0, plus=terms), 9))
        y.append(row)
    return y


def correlate(responses):
    count = len(responses)
    r0 = [[ZERO] * count for _ in range(count)]
    r1 = [[ZERO] * count for _ in range(count)]
    for i in range(count):
        bi = responses[i]
        for j in range(i + 1):
            bj = responses[j]
            terms = [conj_mul(bi[t], bj[t]) for t in range(SPAN)]
            r0[i][j] = crnd(accumulate(ZERO, 0, plus=terms), 9)
            r0[j][i] = conj(r0[i][j])
    for i in range(count):
        bi = responses[i]
        for j in range(count):
            bj = responses[j]
            terms = [conj_mul(bi[t], bj[t + SF]) for t in range(SPAN - SF)]
            r1[i][j] = crnd(accumulate(ZERO, 0, plus=terms), 9)
    return r0, r1


# pivot reciprocal

def reciprocal(d):
    if d <= 0:
        return (0, 0)
    p = 16 - d.bit_length()
    dn = d << p
    y = 1 << 15
    z = 0
    for i in range(16):
        if y >= 0:
            y -= dn >> i
            z += (1 << 15) >> i
        else:
            y += dn >> i
            z -= (1 << 15) >> i
    return (z, p)


def scale(value, recip, base):
    m, e = recip
    return (rnd(value[0] * m, base - e), rnd(value[1] * m, base - e))


def scale_l(value, recip):
    return scale(value, recip, 17)


def scale_x(value, recip):
    return scale(value, recip, 20)


# factor

def factor(r0, r1):
    count = len(r0)
    size = 2 * count

    def entry(i, j):
        if i < count:
            return r0[i][j]
        if j < count:
            return r1[i - count][j]
        return r0[i - count][j - count]

    lb = [[ZERO] * size for _ in range(size)]
    pivots = []
    recips = []
    for i in range(size):
        v = []
        for j in range(i):
            terms = [mul_conj(v[k], lb[j][k]) for k in range(j)]
            v.append(crnd(accumulate(entry(i, j), L_FRAC, minus=terms), L_FRAC))
            lb[i][j] = scale_l(v[j], recips[j])
        terms = [mul_conj(v[k], lb[i][k]) for k in range(i)]
        d = crnd(accumulate(entry(i, i), L_FRAC, minus=terms), L_FRAC)[0]
        pivots.append(d)
        recips.append(reciprocal(d))

    l0 = [row[:count] for row in lb[:count]]
    c1 = [row[:count] for row in lb[count:]]
    l1 = [row[count:] for row in lb[count:]]
    recips0 = recips[:count]
    recips1 = recips[count:]

    c2 = []
    for m in range(count):
        v = []
        row = []
        for j in range(count):
            terms = [mul_conj(v[k], l1[j][k]) for k in range(j)]
            v.append(crnd(accumulate(r1[m][j], L_FRAC, minus=terms), L_FRAC))
            row.append(scale_l(v[j], recips1[j]))
        c2.append(row)

    return {"L0": l0, "C1": c1, "L1": l1, "C2": c2, "pivots": pivots,
            "recips0": recips0, "recips1": recips1}


# solve

def solve(y, fac, r1):
    count = len(r1)
    l0, l1, c2 = fac["L0"], fac["L1"], fac["C2"]
    recips0, recips1 = fac["recips0"], fac["recips1"]
    u = [[ZERO] * count for _ in range(SYMBOLS)]
    w = [[ZERO] * count for _ in range(SYMBOLS)]
    x = [[ZERO] * count for _ in range(SYMBOLS)]
    t = [ZERO] * count
    r = [ZERO] * count
    g = [ZERO] * count
    q = [ZERO] * count
    s = [ZERO] * count
    r0 = [ZERO] * count

    # block row 0
    for j in range(count):
        terms = [mul(l0[j][k], u[0][k]) for k in range(j)]
        u[0][j] = crnd(accumulate(y[0][j], L_FRAC, minus=terms), L_FRAC)
        w[0][j] = scale_x(u[0][j], recips0[j])

    # block row 1 through R1 and L0
    for j in reversed(range(count)):
        terms = [conj_mul(l0[k][j], t[k]) for k in range(j + 1, count)]
        t[j] = crnd(accumulate(w[0][j], L_FRAC, minus=terms), L_FRAC)
    for j in range(count):
        terms = [mul(r1[j][k], t[k]) for k in range(count)]
        r[j] = crnd(accumulate(y[1][j], X_FRAC, minus=terms), X_FRAC)
    for j in range(count):
        terms = [mul(l1[j][k], u[1][k]) for k in range(j)]
        u[1][j] = crnd(accumulate(r[j], L_FRAC, minus=terms), L_FRAC)
        w[1][j] = scale_x(u[1][j], recips1[j])

    # later block rows
    for n in range(2, SYMBOLS):
        for j in range(count):
            terms = [mul(c2[j][k], u[n - 1][k]) for k in range(count)]
            terms += [mul(l1[j][k], u[n][k]) for k in range(j)]
            u[n][j] = crnd(accumulate(y[n][j], L_FRAC, minus=terms), L_FRAC)
            w[n][j] = scale_x(u[n][j], recips1[j])

    # back substitution
    last = SYMBOLS - 1
    for j in reversed(range(count)):
        terms = [conj_mul(l1[k][j], x[last][k]) for k in range(j + 1, count)]
        x[last][j] = crnd(accumulate(w[last][j], L_FRAC, minus=terms), L_FRAC)
    for n in range(last - 1, 0, -1):
        for j in reversed(range(count)):
            terms = [conj_mul(c2[k][j], x[n + 1][k]) for k in range(count)]
            terms += [conj_mul(l1[k][j], x[n][k]) for k in range(j + 1, count)]
            x[n][j] = crnd(accumulate(w[n][j], L_FRAC, minus=terms), L_FRAC)

    # block row 0 through R1 and L0
    for j in range(count):
        terms = [conj_mul(r1[k][j], x[1][k]) for k in range(count)]
        g[j] = crnd(accumulate(ZERO, 0, plus=terms), X_FRAC)
    for j in range(count):
        terms = [mul(l0[j][k], q[k]) for k in range(j)]
        q[j] = crnd(accumulate(g[j], L_FRAC, minus=terms), L_FRAC)
        s[j] = scale_x(q[j], recips0[j])
        r0[j] = (saturate(w[0][j][0] - s[j][0]), saturate(w[0][j][1] - s[j][1]))
    for j in reversed(range(count)):
        terms = [conj_mul(l0[k][j], x[0][k]) for k in range(j + 1, count)]
        x[0][j] = crnd(accumulate(r0[j], L_FRAC, minus=terms), L_FRAC)

    return {"u": u, "w": w, "x": x, "t": t, "r": r, "g": g, "q": q, "s": s, "r0": r0}


# decide

def slice_level(value, amplitude, qam):
    if qam:
        a1 = saturate((amplitude + 1) >> 1)
        a3 = saturate((3 * amplitude + 1) >> 1)
        level = a3 if abs(value) >= amplitude else a1
    else:
        level = amplitude
    return level if value >= 0 else -level


def decide(symbols, qam, thr, floor=FLOOR_RESET):
    total = sum(abs(i) + abs(q) for i, q in symbols)
    amplitude = rnd(total * 1489, 16)
    sliced = [(slice_level(i, amplitude, qam), slice_level(q, amplitude, qam)) for i, q in symbols]
    e_err = 0
    e_sig = 0
    for (xi, xq), (si, sq) in zip(symbols, sliced):
        e_err += ((xi - si) ** 2 + (xq - sq) ** 2) >> 6
        e_sig += (si ** 2 + sq ** 2) >> 6
    limit = max(thr, floor) if qam else thr
    detected = 16 * e_sig >= limit * e_err
    return {"SA": total, "A": amplitude, "Esig": e_sig, "Eerr": e_err,
            "detected": detected, "sliced": sliced}


# cancel

def cancel(residual, response, sliced):
    residual = list(residual)
    for t in range(CHIPS):
        terms = [mul(response[t - SF * n], sliced[n])
                 for n in range(SYMBOLS) if 0 <= t - SF * n < SPAN]
        g = crnd(accumulate(ZERO, 0, plus=terms), X_FRAC)
        e = residual[t]
        residual[t] = (saturate(e[0] - g[0], 12), saturate(e[1] - g[1], 12))
    return residual


# passes

def run_pass(chips, responses, codes, r0, r1):
    r0p = [[r0[i][j] for j in codes] for i in codes]
    r1p = [[r1[i][j] for j in codes] for i in codes]
    y = match(responses, codes, chips)
    fac = factor(r0p, r1p)
    sol = solve(y, fac, r1p)
    count = len(codes)
    excluded = [codes[a] for a in range(count)
                if fac["pivots"][a] <= 0 or fac["pivots"][count + a] <= 0]
    x = {k: [sol["x"][n][a] for n in range(SYMBOLS)] for a, k in enumerate(codes)}
    return {"codes": list(codes), "y": y, "R0": r0p, "R1": r1p, "factor": fac,
            "solve": sol, "excluded": excluded, "x": x}


def symbol_word(value, code, second, first, last):
    return ((value[0] & 0xFFFF) | (value[1] & 0xFFFF) << 16 | code << 32
            | int(second) << 36 | int(last) << 37 | int(first) << 38)


def output(order):
    """order: list of (code, second pass, 22 symbols)"""
    words = []
    total = len(order) * SYMBOLS
    for code, second, symbols in order:
        for value in symbols:
            index = len(words)
            words.append(symbol_word(value, code, second, index == 0, index == total - 1))
    return words


def run_field(chips, desc_words, thr, floor=FLOOR_RESET):
    """Run one field.

    chips: 184 chip beats (48-bit ints) as on chip_data. desc_words: the 50
    descriptor words. thr and floor: the THR and FLOOR fields of CONFIG.
    Returns (symbol words in output order, detected mask, excluded mask,
    intermediates).
    """
    e = unpack_beats(chips)
    descriptor = parse_descriptor(desc_words)
    active = list(range(descriptor["K"]))
    responses = build(descriptor)
    r0, r1 = correlate(responses)

    first = run_pass(e, responses, active, r0, r1)
    excluded = set(first["excluded"])
    decisions = {}
    for k in active:
        if k not in excluded:
            decisions[k] = decide(first["x"][k], descriptor["qam"][k], thr, floor)
    detected = [k for k in active if k in decisions and decisions[k]["detected"]]
    remaining = [k for k in active if k not in excluded and k not in detected]
    second_runs = bool(detected) and bool(remaining)

    zeros = [ZERO] * SYMBOLS
    residual = None
    second = None
    if second_runs:
        residual = e
        for k in detected:
            residual = cancel(residual, responses[k], decisions[k]["sliced"])
        second = run_pass(residual, responses, remaining, r0, r1)
        excluded |= set(second["excluded"])
        order = [(k, False, zeros if k in excluded else first["x"][k])
                 for k in active if k not in remaining]
        order += [(k, True, zeros if k in excluded else second["x"][k]) for k in remaining]
    else:
        order = [(k, False, zeros if k in excluded else first["x"][k]) for k in active]

    words = output(order)
    detected_mask = sum(1 << k for k in detected)
    excluded_mask = sum(1 << k for k in excluded)
    intermediates = {
        "chips": e, "descriptor": descriptor, "thr": thr, "floor": floor, "responses": responses,
        "R0": r0, "R1": r1, "passes": [first] + ([second] if second else []),
        "decisions": decisions, "detected": detected, "remaining": remaining,
        "excluded": sorted(excluded), "second_pass": second_runs, "residual": residual,
    }
    return words, detected_mask, excluded_mask, intermediates


# cycle schedule

# solver command lengths, cmd_start to done, from the solver's unit test sweep
FACTOR_CYCLES = (51, 111, 182, 276, 431, 555, 718, 915, 1241, 1467, 1769, 2110, 2649, 3033, 3509, 4034)
SOLVE_CYCLES = {
    4: (371, 673, 968, 1261, 1540, 1835, 2131, 2426, 2791, 3017, 3324, 3631, 4181, 4468, 4778, 5151),
    5: (375, 677, 972, 1265, 1541, 1836, 2132, 2427, 2792, 3018, 3325, 3632, 4182, 4469, 4779, 5152),
    6: (379, 681, 976, 1269, 1545, 1837, 2133, 2428, 2793, 3019, 3326, 3633, 4183, 4470, 4780, 5153),
}


def match_cycles(count, lanes):
    rounds = -(-count // lanes)
    return 16 * count + 352 * rounds + 14 + lanes


# match 1 and correlate as one command, with one load a round
def first_pass_cycles(count, lanes):
    rounds = -(-count // lanes)
    return 16 * count + sum(352 + 24 * count - 16 * r * lanes for r in range(rounds)) + 14 + lanes


def decide_cycles(count, excluded):
    pairs = (count + 1) // 2
    eligible = [k for k in range(count) if k not in excluded]
    # the threshold test of a code in the last pair outlasts the sweep
    tail = 28 if any(k // 2 == pairs - 1 for k in eligible) else 6
    return 32 * pairs + 22 * len(eligible) + tail


def estimate_cycles(field, lanes=4):
    """Field cycles from field_take to the last symbol's acceptance, with
    the demapper always ready. field: the intermediates of run_field."""
    count = field["descriptor"]["K"]
    both_cells = len(set(field["descriptor"]["cells"])) == 2
    excluded = field["passes"][0]["excluded"]

    cycles = 6
    cycles += 32 * count + 28 + 22 * both_cells
    cycles += first_pass_cycles(count, lanes)
    cycles += FACTOR_CYCLES[count - 1] + SOLVE_CYCLES[lanes][count - 1]
    cycles += decide_cycles(count, excluded) + 1

    if field["second_pass"]:
        remaining = len(field["remaining"])
        # factor 2 is launched 16 cycles into the cancel and may end after it
        cycles += max(387 * len(field["detected"]) + 3, FACTOR_CYCLES[remaining - 1] + 16)
        cycles += match_cycles(remaining, lanes)
        cycles += SOLVE_CYCLES[lanes][remaining - 1]
        cycles += 22 * remaining + 8
    else:
        cycles += 22 * count + 6
    return min(cycles, 0xFFFF)


# exact zero forcing

def zero_forcing(responses, codes, chips):
    """Floating-point ZF solution, x[n, a] in x format units (2^10 LSB)."""
    count = len(codes)
    a_matrix = np.zeros((CHIPS, SYMBOLS * count), dtype=complex)
    for n in range(SYMBOLS):
        for a, k in enumerate(codes):
            b = np.array([complex(*v) for v in responses[k]])
            a_matrix[SF * n:SF * n + SPAN, n * count + a] = b
    e = np.array([complex(*v) for v in chips[:CHIPS]])
    t_matrix = a_matrix.conj().T @ a_matrix
    y = a_matrix.conj().T @ e
    x = np.linalg.solve(t_matrix, y)
    return x.reshape(SYMBOLS, count) * (1 << X_FRAC)


def approximation_error(intermediates, chips=None):
    """Normalized RMS error (dB) and largest component error (LSB) of the
    first pass against exact ZF. Excluded codes are left out of both."""
    first = intermediates["passes"][0]
    codes = [k for k in first["codes"] if k not in first["excluded"]]
    if not codes:
        return None, None
    if chips is None:
        chips = intermediates["chips"]
    exact = zero_forcing(intermediates["responses"], codes, chips)
    fixed = np.array([[complex(*first["x"][k][n]) for k in codes] for n in range(SYMBOLS)])
    error = fixed - exact
    power = np.sum(np.abs(exact) ** 2)
    db = 10 * np.log10(np.sum(np.abs(error) ** 2) / power)
    largest = max(np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
    return float(db), float(largest)


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def read_floor(folder):
    path = os.path.join(folder, "floor.hex")
    if not os.path.exists(path):
        return FLOOR_RESET
    words = read_hex(path)
    if len(words) != 1 or words[0] > 0xFFFF:
        raise ValueError(f"{path}: expected one word of at most 16 bits")
    return words[0]


def run_case(folder, thr=None, floor=None):
    chips = read_hex(os.path.join(folder, "chips.hex"))
    desc = read_hex(os.path.join(folder, "desc.hex"))
    if thr is None:
        thr = read_hex(os.path.join(folder, "meta.hex"))[0]
    if floor is None:
        floor = read_floor(folder)
    if len(chips) != BEATS or len(desc) != DESC_WORDS:
        raise ValueError(f"{folder}: expected {BEATS} beats and {DESC_WORDS} descriptor words")
    return run_field(chips, desc, thr, floor)


def meta_words(words, detected, excluded, intermediates):
    return [intermediates["thr"], len(words), detected, excluded,
            intermediates["descriptor"]["K"], int(intermediates["second_pass"])] + \
        [estimate_cycles(intermediates, lanes) for lanes in (4, 5, 6)]


# dump

def dump(intermediates, words, folder):
    os.makedirs(folder, exist_ok=True)
    lines = {}

    def put(name, *fields):
        lines.setdefault(name, []).append(" ".join(str(f) for f in (name,) + fields))

    for t, v in enumerate(intermediates["chips"]):
        put("e", t, *v)
    for k, response in enumerate(intermediates["responses"]):
        for t, v in enumerate(response):
            put("b", k, t, *v)
    for i, row in enumerate(intermediates["R0"]):
        for j, v in enumerate(row):
            if i >= j:
                put("R0", i, j, *v)
    for i, row in enumerate(intermediates["R1"]):
        for j, v in enumerate(row):
            put("R1", i, j, *v)

    for number, run in enumerate(intermediates["passes"], 1):
        codes = run["codes"]
        count = len(codes)
        fac, sol = run["factor"], run["solve"]
        for a, k in enumerate(codes):
            put("codes", number, a, k)
        for n, row in enumerate(run["y"]):
            for a, v in enumerate(row):
                put("y", number, n, a, *v)
        for name in ("L0", "C1", "L1"):
            for i in range(count):
                for j in range(count):
                    if name == "C1" or j < i:
                        put(name, number, i, j, *fac[name][i][j])
        for i in range(count):
            for j in range(count):
                put("C2", number, i, j, *fac["C2"][i][j])
        for row, name in ((0, "recips0"), (1, "recips1")):
            for j in range(count):
                put("pivot", number, row, j, fac["pivots"][row * count + j], *fac[name][j])
        for name in ("u", "w", "x"):
            for n in range(SYMBOLS):
                for a in range(count):
                    put(name, number, n, a, *sol[name][n][a])
        for name in ("t", "r", "g", "q", "s", "r0"):
            for a in range(count):
                put(name, number, a, *sol[name][a])

    for k, result in sorted(intermediates["decisions"].items()):
        put("decide", k, result["SA"], result["A"], result["Esig"], result["Eerr"],
            int(result["detected"]))
        for n, v in enumerate(result["sliced"]):
            put("sliced", k, n, *v)
    if intermediates["residual"] is not None:
        for t, v in enumerate(intermediates["residual"]):
            put("residual", t, *v)
    for index, word in enumerate(words):
        put("sym", index, f"{word:010x}")

    for name, text in lines.items():
        with open(os.path.join(folder, name + ".txt"), "w") as handle:
            handle.write("\n".join(text) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="HATCHETFISH-JD reference model",
        epilog="The dump has one file per quantity and one value a line: the name, the "
               "indices, then I and Q. Per-pass quantities take the pass (1 or 2) as "
               "first index and index codes by their position in that pass (see "
               "codes.txt). pivot lines are: pass, block row, position, d, M, E. "
               "decide lines are: code, SA, A, Esig, Eerr, detected.")
    parser.add_argument("case", help="case folder with chips.hex, desc.hex, meta.hex and an optional floor.hex")
    parser.add_argument("--dump", metavar="DIR", help="write intermediates, one value a line")
    parser.add_argument("--thr", type=int, help="threshold instead of meta.hex word 0")
    parser.add_argument("--floor", type=int, help="16QAM floor instead of floor.hex, 168 where the case has none")
    args = parser.parse_args(argv)

    words, detected, excluded, inter = run_case(args.case, args.thr, args.floor)
    name = os.path.basename(os.path.normpath(args.case))
    print(f"FIELD {name} K={inter['descriptor']['K']} detected={detected:04x} "
          f"excluded={excluded:04x} second_pass={int(inter['second_pass'])} symbols={len(words)}")
    db, largest = approximation_error(inter)
    if db is None:
        print(f"ERROR {name} none (no code solved)")
    else:
        print(f"ERROR {name} {db:.1f} dB max {largest:.1f} lsb")
    if args.dump:
        dump(inter, words, args.dump)

    status = 0
    expected_path = os.path.join(args.case, "symbols.hex")
    if args.thr is None and args.floor is None and os.path.exists(expected_path):
        expected = read_hex(expected_path)
        meta = read_hex(os.path.join(args.case, "meta.hex"))
        mismatches = [i for i, (a, b) in enumerate(zip(words, expected)) if a != b]
        if len(words) != len(expected) or mismatches:
            first = mismatches[0] if mismatches else min(len(words), len(expected))
            print(f"MISMATCH symbols: {len(mismatches)} words differ, first at {first}")
            status = 1
        if meta != meta_words(words, detected, excluded, inter):
            print(f"MISMATCH meta: file {meta} model {meta_words(words, detected, excluded, inter)}")
            status = 1
        if status == 0:
            print(f"MATCH {name}")
    return status


if __name__ == "__main__":
    sys.exit(main())
