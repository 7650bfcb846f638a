import functools
import os

import numpy as np
import pytest

import approximation
import gen_cases
import jd_model

# floating-point P = 2 column of the committed table, within this many dB
TABLE_TOLERANCE_DB = 0.5
FLOAT_FLOOR_DB = -200.0


@functools.lru_cache(maxsize=None)
def field(name):
    return approximation.noiseless_field(gen_cases.case_by_name(name))


@functools.lru_cache(maxsize=None)
def system(name):
    inter = field(name)
    codes = approximation.solved_codes(inter)
    return approximation.block_system(inter["responses"], codes, inter["chips"])


def committed_table():
    """Rows of the first list-table in the committed file, by case name."""
    with open(approximation.TABLE) as handle:
        lines = handle.read().splitlines()
    start = lines.index(".. list-table::")
    rows = []
    for line in lines[start + 1:]:
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - "):
            rows[-1].append(line[7:])
        elif rows and not line.strip():
            break
    header = rows[0]
    return {row[0].strip("`"): dict(zip(header, row)) for row in rows[1:]}


@pytest.mark.parametrize("name", approximation.STUDY_CASES)
def test_float_error_against_table(name):
    r0, r1, y = system(name)
    exact = approximation.exact_solution(field(name))
    fresh = approximation.error_db(approximation.approximate_solve(r0, r1, y, 2) * (1 << jd_model.X_FRAC), exact)
    committed = float(committed_table()[name]["float P = 2"])
    assert abs(fresh - committed) <= TABLE_TOLERANCE_DB, f"{fresh:.2f} dB against {committed:.1f} dB"


@pytest.mark.parametrize("name", approximation.STUDY_CASES)
def test_every_row_exact_is_zero_forcing(name):
    r0, r1, y = system(name)
    exact = approximation.exact_solution(field(name))
    solution = approximation.approximate_solve(r0, r1, y, jd_model.SYMBOLS) * (1 << jd_model.X_FRAC)
    assert approximation.error_db(solution, exact) < FLOAT_FLOOR_DB


# the factors with P exact rows multiply out to T plus S_(P-1) - S_P on every later diagonal block
@pytest.mark.parametrize("rows", [1, 2, 3, 5, 21])
@pytest.mark.parametrize("name", ["wl_8_8", "two_tap"])
def test_approximate_factors(name, rows):
    r0, r1, y = system(name)
    matrix = approximation.approximate_matrix(r0, r1, rows)
    direct = np.linalg.solve(matrix, y.reshape(-1)).reshape(y.shape)
    assert approximation.error_db(approximation.approximate_solve(r0, r1, y, rows), direct) < FLOAT_FLOOR_DB


@pytest.mark.parametrize("rows", [2, 3])
@pytest.mark.parametrize("name", ["wl_8_8", "two_tap"])
def test_floating_arithmetic_is_float_solve(name, rows):
    inter = field(name)
    codes = approximation.solved_codes(inter)
    arithmetic = approximation.Arithmetic(approximation.STEP_NAMES, rows=rows)
    x, excluded = arithmetic.first_pass(inter["responses"], codes, inter["chips"])
    reference = approximation.approximate_solve(*system(name), rows) * (1 << jd_model.X_FRAC)
    assert excluded == []
    assert approximation.error_db(x, reference) < FLOAT_FLOOR_DB


@pytest.mark.parametrize("name", [case["name"] for case in gen_cases.CASE_LIST])
def test_arithmetic_is_bit_exact(name):
    inter = jd_model.run_case(os.path.join(gen_cases.CASES, name))[3]
    first = inter["passes"][0]
    x, excluded = approximation.Arithmetic().first_pass(inter["responses"], first["codes"], inter["chips"])
    expected = np.array([[complex(*value) for value in row] for row in first["solve"]["x"]])
    assert excluded == first["excluded"]
    assert np.array_equal(x, expected)


def test_memory_and_cycles():
    # the factor memory map uses row words 0 to 247; the phase bounds table counts factor and solve
    assert approximation.factor_memory_words(2) == 248
    assert approximation.factor_products(2) == 7376
    assert approximation.solve_products() == 16272
    bounds = approximation.factor_cycles(2, 16)
    assert (bounds["product_bound"], bounds["recurrence_bound"], bounds["scaled"]) == (1844, 768, 4034)
    wl_1_15 = jd_model.run_case(os.path.join(gen_cases.CASES, "wl_1_15"))[3]
    assert approximation.field_cycles(wl_1_15, 2) == 23531

    # a third exact row lengthens both factor commands by at least their product bounds
    third = [approximation.factor_cycles(3, count)["product_bound"]
             - approximation.factor_cycles(2, count)["product_bound"] for count in (16, 15)]
    assert approximation.field_cycles(wl_1_15, 3) >= 23531 + sum(third)
    assert jd_model.estimate_cycles(wl_1_15, 4) == 23531


def test_committed_table_is_current():
    assert approximation.main(["--check"]) == 0
