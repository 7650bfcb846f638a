#!/usr/bin/env python3
import argparse
import difflib
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import jd_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "runs", "approximation.rst")
LIMIT_DB = -30.0
EXACT_FLOOR_DB = -200.0
STUDY_CASES = ("wl_1_15", "wl_8_8", "wl_none", "full_both", "two_tap", "saturate")
SHIFT_CASES = STUDY_CASES + ("wl_15_1",)
R_SHIFTS = (7, 8, 9, 10)
PIVOT_LOOP = 24


# floating-point system

def block_system(responses, codes, chips):
    """R0, R1 and y of the codes as unrounded sums, y[n, a]."""
    b = np.array([[complex(*v) for v in responses[k]] for k in codes])
    e = np.array([complex(*v) for v in chips[:model.CHIPS]])
    r0 = b.conj() @ b.T
    r1 = b[:, :model.SPAN - model.SF].conj() @ b[:, model.SF:].T
    windows = np.array([e[model.SF * n:model.SF * n + model.SPAN] for n in range(model.SYMBOLS)])
    return r0, r1, windows @ b.conj().T


def ldl(matrix):
    g = np.linalg.cholesky(matrix)
    diagonal = np.diag(g).real
    return g / diagonal, diagonal ** 2


def coupling(r1, lower, pivots):
    """R1 L^-H D^-1"""
    return np.linalg.solve(lower, r1.conj().T).conj().T / pivots


def approximate_solve(r0, r1, y, rows):
    """Block LDL^H solve of T x = y with block rows 0 to rows - 1 exact and
    the last of them reused for every later block row."""
    symbols = len(y)
    lower, pivots, couplings = [], [], [None]
    schur = r0
    for n in range(symbols):
        if n:
            couplings.append(coupling(r1, lower[-1], pivots[-1]))
        if n < rows:
            if n:
                c = couplings[-1]
                schur = r0 - (c * pivots[-1]) @ c.conj().T
            factor_l, factor_d = ldl(schur)
        else:
            factor_l, factor_d = lower[-1], pivots[-1]
        lower.append(factor_l)
        pivots.append(factor_d)

    u = np.zeros_like(y)
    for n in range(symbols):
        rhs = y[n] - couplings[n] @ u[n - 1] if n else y[n]
        u[n] = np.linalg.solve(lower[n], rhs)
    w = u / np.array(pivots)
    x = np.zeros_like(y)
    for n in reversed(range(symbols)):
        rhs = w[n] - couplings[n + 1].conj().T @ x[n + 1] if n < symbols - 1 else w[n]
        x[n] = np.linalg.solve(lower[n].conj().T, rhs)
    return x


def approximate_matrix(r0, r1, rows, symbols=model.SYMBOLS):
    """The matrix that the approximate factors multiply out to: T with
    S_(rows-1) - S_rows added to every diagonal block from block row rows on."""
    count = len(r0)
    schur = [r0]
    for _ in range(min(rows, symbols)):
        schur.append(r0 - r1 @ np.linalg.solve(schur[-1], r1.conj().T))
    matrix = np.zeros((symbols * count, symbols * count), dtype=complex)
    for n in range(symbols):
        block = slice(n * count, (n + 1) * count)
        matrix[block, block] = r0 if n < rows else r0 + schur[rows - 1] - schur[rows]
        if n:
            below = slice((n - 1) * count, n * count)
            matrix[block, below] = r1
            matrix[below, block] = r1.conj().T
    return matrix


def error_db(solution, exact):
    error = np.sum(np.abs(solution - exact) ** 2)
    if error == 0:
        return -math.inf
    return float(10 * np.log10(error / np.sum(np.abs(exact) ** 2)))


# bit-exact pass with chosen steps in floating point

STEPS = (
    ("inputs", "y, R0 and R1 (R scale)"),
    ("values", "factor values V (R scale)"),
    ("pivots", "pivots d (R scale)"),
    ("r_values", "u, r, g and q (R scale)"),
    ("reciprocals", "reciprocals M, E"),
    ("factors", "L0, C1, L1 and C2 (L format)"),
    ("x_values", "w, t, x, s and r0 (x format)"),
    ("accumulators", "36-bit wrap of the accumulators"),
    ("saturation", "saturation to 16 bits"),
)
STEP_NAMES = tuple(name for name, _ in STEPS)
R_SCALE = STEP_NAMES[:4]
STUDY_GROUPS = [((name,), text) for name, text in STEPS[:4]]
STUDY_GROUPS.append((R_SCALE, "every R scale value"))
STUDY_GROUPS += [((name,), text) for name, text in STEPS[4:]]


def round_away(value, shift):
    magnitude = math.floor(abs(value) / 2.0 ** shift + 0.5)
    return magnitude if value >= 0 else -magnitude


class Arithmetic:
    """The model's factor and solve arithmetic with the steps named in
    floating set to floating point. With none set it is bit-exact to
    jd_model at the default formats."""

    def __init__(self, floating=(), rows=2, r_shift=9, l_frac=model.L_FRAC, x_frac=model.X_FRAC):
        if not 2 <= rows <= model.SYMBOLS:
            raise ValueError(f"exact block rows {rows} outside 2 to {model.SYMBOLS}")
        unknown = set(floating) - set(STEP_NAMES)
        if unknown:
            raise ValueError(f"unknown steps {sorted(unknown)}")
        self.floating = set(floating)
        self.rows = rows
        self.r_shift = r_shift
        self.l_frac = l_frac
        self.x_frac = x_frac

    def saturate(self, value, bits=16):
        if "saturation" in self.floating:
            return value
        top = (1 << (bits - 1)) - 1
        return max(-top - 1, min(top, value))

    def round(self, value, shift, step, bits=16):
        if step in self.floating:
            value = value / 2.0 ** shift
        else:
            value = complex(round_away(value.real, shift), round_away(value.imag, shift))
        return complex(self.saturate(value.real, bits), self.saturate(value.imag, bits))

    def wrap(self, value):
        if "accumulators" in self.floating:
            return value
        span = 2.0 ** model.ACC_BITS

        def one(part):
            return (part + span / 2) % span - span / 2

        return complex(one(value.real), one(value.imag))

    def accumulate(self, start, shift, minus=(), plus=()):
        return self.wrap(start * 2.0 ** shift - sum(minus) + sum(plus))

    def reciprocal(self, d):
        if d <= 0:
            return None
        if "reciprocals" in self.floating:
            return 1 / d
        # a pivot that is not an integer enters the CORDIC rounded to 16 significant bits
        exponent = 15 - math.floor(math.log2(d))
        normalized = round_away(d * 2.0 ** exponent, 0)
        if normalized >= 1 << 16:
            normalized >>= 1
            exponent -= 1
        mantissa, _ = model.reciprocal(int(normalized))
        return (mantissa, exponent)

    def scale(self, value, recip, fraction, step):
        if recip is None:
            return 0j
        if isinstance(recip, float):
            return self.round(value * recip * 2.0 ** fraction, 0, step)
        mantissa, exponent = recip
        return self.round(value * mantissa, 30 - fraction - exponent, step)

    # inputs

    def inputs(self, responses, codes, chips):
        exact_r0, exact_r1, exact_y = block_system(responses, codes, chips)
        count = len(codes)

        def quantize(value):
            return self.round(complex(value), self.r_shift, "inputs")

        y = [[quantize(exact_y[n, a]) for a in range(count)] for n in range(model.SYMBOLS)]
        r0 = [[0j] * count for _ in range(count)]
        for i in range(count):
            for j in range(i + 1):
                r0[i][j] = quantize(exact_r0[i, j])
                r0[j][i] = r0[i][j].conjugate()
        r1 = [[quantize(exact_r1[i, j]) for j in range(count)] for i in range(count)]
        return r0, r1, y

    # factor

    def coupling(self, r1, previous):
        """C_n = R1 L_(n-1)^-H D_(n-1)^-1, and the factor values V of each row."""
        lower, recips = previous
        count = len(r1)
        shift = self.l_frac
        values, block = [], []
        for m in range(count):
            v, row = [], []
            for j in range(count):
                terms = [v[k] * lower[j][k].conjugate() for k in range(j)]
                v.append(self.round(self.accumulate(r1[m][j], shift, minus=terms), shift, "values"))
                row.append(self.scale(v[j], recips[j], self.l_frac, "factors"))
            values.append(v)
            block.append(row)
        return block, values

    def block_row(self, r0, r1, previous=None):
        """C_n, L_n, pivots and reciprocals of a block row, as rows K' to
        2K' - 1 of the row-wise LDL^H whose leading rows are the row above
        (previous, its L and reciprocals); block row 0 when previous is None."""
        count = len(r0)
        shift = self.l_frac
        if previous is None:
            coupling, values = [], [[] for _ in range(count)]
        else:
            coupling, values = self.coupling(r1, previous)
        lower = [[0j] * count for _ in range(count)]
        pivots, recips = [], []
        for m in range(count):
            v = list(values[m])
            known = len(v)

            def terms(j):
                sums = [v[k] * coupling[j][k].conjugate() for k in range(known)]
                return sums + [v[known + k] * lower[j][k].conjugate() for k in range(j)]

            for j in range(m):
                v.append(self.round(self.accumulate(r0[m][j], shift, minus=terms(j)), shift, "values"))
                lower[m][j] = self.scale(v[known + j], recips[j], self.l_frac, "factors")
            d = self.round(self.accumulate(r0[m][m], shift, minus=terms(m)), shift, "pivots").real
            pivots.append(d)
            recips.append(self.reciprocal(d))
        return coupling, lower, pivots, recips

    # factor

    def factor(self, r0, r1):
        lower, recips, couplings, pivots = [], [], [None], []
        for n in range(self.rows):
            coupling, factor_l, factor_d, factor_r = self.block_row(
                r0, r1, (lower[-1], recips[-1]) if n else None)
            if n:
                couplings.append(coupling)
            lower.append(factor_l)
            recips.append(factor_r)
            pivots += factor_d
        reused, _ = self.coupling(r1, (lower[-1], recips[-1]))
        return {"L": lower, "recips": recips, "C": couplings, "reused": reused, "pivots": pivots}

    # solve

    def solve(self, y, fac, r1):
        count = len(r1)
        last_row = self.rows - 1

        def lower(n):
            return fac["L"][min(n, last_row)]

        def recips(n):
            return fac["recips"][min(n, last_row)]

        def coupling(n):
            return fac["C"][n] if n <= last_row else fac["reused"]

        l0, recips0 = lower(0), recips(0)
        lf, xf = self.l_frac, self.x_frac
        symbols = len(y)
        u = [[0j] * count for _ in range(symbols)]
        w = [[0j] * count for _ in range(symbols)]
        x = [[0j] * count for _ in range(symbols)]
        t, r, g, q, s, r0 = ([0j] * count for _ in range(6))

        def scaled(value, recip):
            return self.scale(value, recip, xf, "x_values")

        # block row 0
        for j in range(count):
            terms = [l0[j][k] * u[0][k] for k in range(j)]
            u[0][j] = self.round(self.accumulate(y[0][j], lf, minus=terms), lf, "r_values")
            w[0][j] = scaled(u[0][j], recips0[j])

        # block row 1 through R1 and L0
        for j in reversed(range(count)):
            terms = [l0[k][j].conjugate() * t[k] for k in range(j + 1, count)]
            t[j] = self.round(self.accumulate(w[0][j], lf, minus=terms), lf, "x_values")
        for j in range(count):
            terms = [r1[j][k] * t[k] for k in range(count)]
            r[j] = self.round(self.accumulate(y[1][j], xf, minus=terms), xf, "r_values")
        for j in range(count):
            terms = [lower(1)[j][k] * u[1][k] for k in range(j)]
            u[1][j] = self.round(self.accumulate(r[j], lf, minus=terms), lf, "r_values")
            w[1][j] = scaled(u[1][j], recips(1)[j])

        # later block rows
        for n in range(2, symbols):
            factor_c, factor_l = coupling(n), lower(n)
            for j in range(count):
                terms = [factor_c[j][k] * u[n - 1][k] for k in range(count)]
                terms += [factor_l[j][k] * u[n][k] for k in range(j)]
                u[n][j] = self.round(self.accumulate(y[n][j], lf, minus=terms), lf, "r_values")
                w[n][j] = scaled(u[n][j], recips(n)[j])

        # back substitution
        last = symbols - 1
        for j in reversed(range(count)):
            terms = [lower(last)[k][j].conjugate() * x[last][k] for k in range(j + 1, count)]
            x[last][j] = self.round(self.accumulate(w[last][j], lf, minus=terms), lf, "x_values")
        for n in range(last - 1, 0, -1):
            factor_c, factor_l = coupling(n + 1), lower(n)
            for j in reversed(range(count)):
                terms = [factor_c[k][j].conjugate() * x[n + 1][k] for k in range(count)]
                terms += [factor_l[k][j].conjugate() * x[n][k] for k in range(j + 1, count)]
                x[n][j] = self.round(self.accumulate(w[n][j], lf, minus=terms), lf, "x_values")

        # block row 0 through R1 and L0
        for j in range(count):
            terms = [r1[k][j].conjugate() * x[1][k] for k in range(count)]
            g[j] = self.round(self.accumulate(0j, 0, plus=terms), xf, "r_values")
        for j in range(count):
            terms = [l0[j][k] * q[k] for k in range(j)]
            q[j] = self.round(self.accumulate(g[j], lf, minus=terms), lf, "r_values")
            s[j] = scaled(q[j], recips0[j])
            r0[j] = self.round(w[0][j] - s[j], 0, "x_values")
        for j in reversed(range(count)):
            terms = [l0[k][j].conjugate() * x[0][k] for k in range(j + 1, count)]
            x[0][j] = self.round(self.accumulate(r0[j], lf, minus=terms), lf, "x_values")
        return x

    def first_pass(self, responses, codes, chips):
        """x[n, a] of the codes in x format units, and the codes whose pivot
        is at or below zero."""
        r0, r1, y = self.inputs(responses, codes, chips)
        fac = self.factor(r0, r1)
        x = self.solve(y, fac, r1)
        count = len(codes)
        excluded = [codes[a] for a in range(count)
                    if any(d <= 0 for d in fac["pivots"][a::count])]
        return np.array(x) * 2.0 ** (model.X_FRAC - self.x_frac), excluded


# cases

def noiseless_field(case):
    """The first pass of the case's field without noise, as the generator's
    error column computes it."""
    field = gen_cases.make_field(case)
    _, _, _, clean = model.run_field(field["clean_beats"], field["desc"], case.get("thr", 64))
    clean["chips"] = model.unpack_beats(field["clean_beats"])
    return clean


def solved_codes(field):
    first = field["passes"][0]
    return [k for k in first["codes"] if k not in first["excluded"]]


def exact_solution(field):
    return model.zero_forcing(field["responses"], solved_codes(field), field["chips"])


def arithmetic_error(field, floating=(), **options):
    """Error of the model's arithmetic, with the steps in floating set to
    floating point, over the codes that the bit-exact pass keeps."""
    x, _ = Arithmetic(floating, **options).first_pass(field["responses"], solved_codes(field), field["chips"])
    return error_db(x, exact_solution(field))


def pass_error(field, **options):
    """Error of the model's arithmetic over every active code, measured as
    the model measures its own, on the codes that this arithmetic keeps."""
    active = field["passes"][0]["codes"]
    x, excluded = Arithmetic((), **options).first_pass(field["responses"], active, field["chips"])
    kept = [k for k in active if k not in excluded]
    if not kept:
        return None, excluded
    exact = model.zero_forcing(field["responses"], kept, field["chips"])
    return error_db(x[:, [active.index(k) for k in kept]], exact), excluded


def case_errors(field):
    """Bit-exact error, floating-point errors at 2, 3 and every exact block
    row, the fewest exact rows for the limit in floating point, and the
    model's arithmetic with three exact rows."""
    codes = solved_codes(field)
    if not codes:
        return None
    bit_exact, _ = model.approximation_error(field)
    exact = exact_solution(field)
    r0, r1, y = block_system(field["responses"], codes, field["chips"])

    def floating(rows):
        return error_db(approximate_solve(r0, r1, y, rows) * (1 << model.X_FRAC), exact)

    needed = next((rows for rows in range(1, model.SYMBOLS + 1) if floating(rows) < LIMIT_DB), None)
    return {"bit_exact": bit_exact, "excluded": field["passes"][0]["excluded"],
            "rows": {2: floating(2), 3: floating(3)},
            "all_rows": floating(model.SYMBOLS), "needed": needed,
            "rounded_3": pass_error(field, rows=3)}


def step_errors(field):
    """Each group of steps alone in floating point with the rest bit-exact,
    and each group alone rounded with the rest in floating point."""
    return {
        "rounded": arithmetic_error(field),
        "floating": arithmetic_error(field, STEP_NAMES),
        "alone_floating": {group: arithmetic_error(field, group) for group, _ in STUDY_GROUPS},
        "alone_rounded": {group: arithmetic_error(field, tuple(s for s in STEP_NAMES if s not in group))
                          for group, _ in STUDY_GROUPS},
    }


def shift_errors(field):
    return {(shift, rows): pass_error(field, rows=rows, r_shift=shift)
            for shift in R_SHIFTS for rows in (2, 3)}


# memory and cycles of more exact block rows

def row_words(length):
    return -(-length // 4)


def factor_memory_words(rows, count=16):
    """Row words of the factor memories: R1 and R0 kept for the second pass,
    a unit lower triangle (laid out as R0) for each exact block row and a
    coupling block for each block row from 2 on, C1 being applied through R1
    and L0. The reciprocals stay in registers."""
    triangle = sum(row_words(r + 1) for r in range(count))
    square = count * row_words(count)
    return square + triangle + rows * triangle + (rows - 1) * square


def factor_products(rows, count=16):
    """Complex products of the factor command: the row-wise LDL^H of the
    2K x 2K leading matrix, then for each further exact block row the lower
    half of the next such matrix without its first K columns, whose values
    are those of the coupling block, and the rows of the reused coupling
    block."""
    size = 2 * count
    leading = sum(i * (i + 1) // 2 for i in range(size))
    coupling_rows = count * count * (count - 1) // 2
    lower_half = sum(i * (i + 1) // 2 for i in range(count, size)) - coupling_rows
    return leading + (rows - 2) * (lower_half + coupling_rows) + coupling_rows


def solve_products(count=16, symbols=model.SYMBOLS):
    """Complex products of the solve command. More exact block rows change
    which factors a block row reads, not how many."""
    triangle = count * (count - 1) // 2
    square = count * count
    forward = 2 * triangle + square + triangle + (symbols - 2) * (square + triangle)
    back = triangle + (symbols - 2) * (square + triangle) + square + 2 * triangle
    return forward + back


def factor_cycles(rows, count):
    """Product bound, recurrence bound and the measured count scaled by the
    products, for the factor command with rows exact block rows."""
    products = factor_products(rows, count)
    measured = model.FACTOR_CYCLES[count - 1]
    return {"products": products, "product_bound": -(-products // 4),
            "recurrence_bound": PIVOT_LOOP * rows * count,
            "scaled": round(measured * products / factor_products(2, count))}


def field_cycles(field, rows, lanes=4):
    """The model's field estimate with each factor command lengthened by
    its scaled count for rows exact block rows."""
    # estimate_cycles reads the factor table at each call, so it is swapped in and put back
    saved = model.FACTOR_CYCLES
    try:
        model.FACTOR_CYCLES = tuple(factor_cycles(rows, count)["scaled"] for count in range(1, 17))
        return model.estimate_cycles(field, lanes)
    finally:
        model.FACTOR_CYCLES = saved


# report

def fmt(value):
    return "n/a" if value is None else f"{value:.1f}"


def fmt_pass(result, field_excluded):
    db, excluded = result
    if excluded == field_excluded:
        return fmt(db)
    return f"{fmt(db)} (excludes {', '.join(map(str, excluded)) or 'none'})"


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def case_rows(results):
    rows = []
    for name, result in results:
        if result is None:
            rows.append((f"``{name}``",) + ("n/a",) * 6)
            continue
        floor = f"< {EXACT_FLOOR_DB:.0f}" if result["all_rows"] < EXACT_FLOOR_DB else fmt(result["all_rows"])
        rows.append((f"``{name}``", fmt(result["bit_exact"]), fmt(result["rows"][2]),
                     fmt(result["rows"][3]), floor, str(result["needed"] or "more than 22"),
                     fmt_pass(result["rounded_3"], result["excluded"])))
    return rows


def step_rows(studies):
    rows = [("every step rounded (bit-exact)",) + tuple(fmt(s["rounded"]) for _, s in studies)]
    for group, text in STUDY_GROUPS:
        rows.append((f"{text} in floating point",)
                    + tuple(fmt(s["alone_floating"][group]) for _, s in studies))
    rows.append(("every step in floating point",) + tuple(fmt(s["floating"]) for _, s in studies))
    for group, text in STUDY_GROUPS:
        rows.append((f"only {text} rounded",)
                    + tuple(fmt(s["alone_rounded"][group]) for _, s in studies))
    return rows


def shift_rows(shifts):
    rows = []
    for shift in R_SHIFTS:
        for rows_exact in (2, 3):
            label = f"{shift}{' (specified)' if shift == 9 else ''}"
            rows.append((label, str(rows_exact))
                        + tuple(fmt_pass(s[(shift, rows_exact)], excluded) for _, excluded, s in shifts))
    return rows


def cycle_rows(field):
    rows = []
    for rows_exact in (2, 3):
        first = factor_cycles(rows_exact, 16)
        second = factor_cycles(rows_exact, 15)
        rows.append((str(rows_exact), str(factor_memory_words(rows_exact)),
                     f"{first['products']:,}", f"{first['product_bound']:,}",
                     f"{first['recurrence_bound']:,}", f"{first['scaled']:,}",
                     f"{second['product_bound']:,}", f"{second['scaled']:,}", f"{solve_products():,}",
                     f"{field_cycles(field, rows_exact):,}"))
    return rows


def document(results, studies, shifts, cycles):
    lines = [
        "Approximation and arithmetic against exact zero forcing",
        "=======================================================",
        "",
        "This file is written by ``python3 model/approximation.py --write`` and",
        "must not be edited. ``python3 model/approximation.py --check`` compares a",
        "fresh run with it. Every error is the normalized RMS error in dB of the",
        "first pass symbols against exact zero forcing in floating point, on the",
        "field of each case without noise, leaving out the codes that the",
        "first pass excludes, as in the error column of the test cases. Where",
        "another arithmetic excludes different codes from the model, they are",
        "given with the figure.",
        "",
        "Exact block rows",
        "----------------",
        "",
        "Bit-exact is the reference model, with ``P = 2``. The floating-point",
        "columns solve the same block ``LDL^H`` with the first ``P`` block rows",
        "exact and the last of them reused for every later block row, without",
        "rounding. With every block row exact (``P = 22``) the error is rounding",
        f"noise below {EXACT_FLOOR_DB:.0f} dB. The next column gives the fewest exact block rows",
        f"for which the floating-point error is below {LIMIT_DB:.0f} dB, and the last one",
        "the model's arithmetic extended to a third exact block row.",
        "",
    ]
    lines += rst_table(("case", "bit-exact", "float P = 2", "float P = 3", "float P = 22",
                        "P for -30 dB", "bit-exact P = 3"), case_rows(results))
    lines += [
        "",
        "Rounding steps",
        "--------------",
        "",
        "The model's first pass was run with one group of steps at a time in",
        "floating point and the rest bit-exact, then with one group at a time",
        "rounded and the rest in floating point. A step in floating point takes",
        "the exact reciprocal and does not round its values. Saturation and the",
        "accumulators' wrap are groups of their own. The pass runs over the codes",
        "that the bit-exact pass keeps.",
        "",
    ]
    lines += rst_table(("steps",) + tuple(f"``{name}``" for name, _ in studies), step_rows(studies))
    lines += [
        "",
        "Scale of y, R0 and R1",
        "---------------------",
        "",
        "Here the R scale (``y``, ``R0``, ``R1``, ``V``, ``d``, ``u``, ``r``, ``g``,",
        "``q``) is the accumulator divided by ``2^s`` instead of ``2^9``, in the",
        "same 16 bits. The model's arithmetic runs at two and three exact block",
        "rows over every active code, as in the model.",
        "",
    ]
    lines += rst_table(("s", "P") + tuple(f"``{name}``" for name, _, _ in shifts), shift_rows(shifts))
    lines += [
        "",
        "Memory and cycles",
        "-----------------",
        "",
        "Factor memory row words hold ``R1`` and ``R0``, a unit lower triangle for",
        "each exact block row and a coupling block for each block row from 2 to",
        "``P``, with the reciprocals in registers. Products and bounds are those",
        "of the factor command at ``K = 16``, with four products a cycle and a",
        f"{PIVOT_LOOP}-cycle recurrence for each pivot, and the product bound is also",
        "given at ``K' = 15``. The scaled counts are the measured ``F(K)`` times",
        "the ratio of products. The field is ``wl_1_15`` at four lanes, from the",
        "model's cycle estimate with both factor commands at their scaled counts.",
        "",
    ]
    lines += rst_table(("P", "row words of 256", "factor products", "product bound",
                        "recurrence bound", "F(16) scaled", "product bound at 15", "F(15) scaled",
                        "solve products", "wl_1_15 field"), cycles)
    return "\n".join(lines) + "\n"


def collect(names=None):
    # the thr_* cases share one field, which is solved once
    fields = {}
    solved = {}
    results = []
    for case in gen_cases.CASE_LIST:
        if names is not None and case["name"] not in names:
            continue
        field = noiseless_field(case)
        key = (tuple(map(tuple, field["chips"])), tuple(map(tuple, map(tuple, field["responses"]))))
        if key not in solved:
            solved[key] = case_errors(field)
        fields[case["name"]] = field
        results.append((case["name"], solved[key]))
    studies = [(name, step_errors(fields[name])) for name in STUDY_CASES if name in fields]
    shifts = [(name, fields[name]["passes"][0]["excluded"], shift_errors(fields[name]))
              for name in SHIFT_CASES if name in fields]
    cycles = cycle_rows(model.run_case(os.path.join(gen_cases.CASES, "wl_1_15"))[3])
    return results, studies, shifts, cycles


def main(argv=None):
    parser = argparse.ArgumentParser(description="approximation and arithmetic errors of the first pass")
    parser.add_argument("--write", action="store_true", help=f"write {os.path.relpath(TABLE, ROOT)}")
    parser.add_argument("--check", action="store_true", help="compare a fresh run with the committed table")
    parser.add_argument("--case", action="append", help="only this case (repeatable), printed only")
    args = parser.parse_args(argv)
    if args.case and (args.write or args.check):
        parser.error("--write and --check take every case")

    results, studies, shifts, cycles = collect(args.case)
    for row in case_rows(results):
        print("ERRORS " + " ".join(cell.strip("`") for cell in row))
    for row in step_rows(studies):
        print(f"STEPS {row[0]}: " + " ".join(row[1:]))
    for row in shift_rows(shifts):
        print("SHIFT " + " ".join(row))
    for row in cycles:
        print("ROWS " + " ".join(row))

    status = 0
    for name, result in results:
        if result is not None and not result["all_rows"] < EXACT_FLOOR_DB:
            print(f"FAIL {name}: every block row exact gives {result['all_rows']:.1f} dB, "
                  f"not below {EXACT_FLOOR_DB:.0f}")
            status = 1
    for name, study in studies:
        reference = next(result for case, result in results if case == name)["bit_exact"]
        if abs(study["rounded"] - reference) > 1e-9:
            print(f"FAIL {name}: the arithmetic gives {study['rounded']:.6f} dB, the model {reference:.6f}")
            status = 1

    text = document(results, studies, shifts, cycles)
    if args.write and status == 0:
        with open(TABLE, "w") as handle:
            handle.write(text)
    if args.check:
        try:
            with open(TABLE) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"CHECK failed: {error}")
            return 1
        if committed != text:
            for line in difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                             "committed", "fresh", lineterm=""):
                print(line)
            print(f"CHECK failed: {os.path.relpath(TABLE, ROOT)} differs from a fresh run")
            return 1
        print(f"CHECK passed: {os.path.relpath(TABLE, ROOT)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
