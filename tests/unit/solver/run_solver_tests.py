import argparse
import os
import random
import re
import subprocess
import sys

import solver_vectors

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = ["jd_solver.sv", "jd_solver_sequencer.sv", "jd_lane.sv", "jd_pivot.sv", "jd_recip.sv", "jd_clock_gate.sv"]
GATE_CELL = os.path.join(ROOT, "tests", "unit", "periphery", "sg13g2_slgcp_1.sv")

sys.path.insert(0, os.path.join(ROOT, "model"))
from jd_model import FACTOR_CYCLES, SOLVE_CYCLES, first_pass_cycles, match_cycles  # noqa: E402

OP_NAMES = {0: "match", 1: "correlate", 2: "factor", 3: "solve"}


def expected_cycles(op, pass_index, count, lanes):
    if op == 0:
        return first_pass_cycles(count, lanes) if pass_index == 0 else match_cycles(count, lanes)
    if op == 2:
        return FACTOR_CYCLES[count - 1]
    if op == 3:
        return SOLVE_CYCLES[lanes][count - 1]
    return None


def build(work, lanes, rtl_dir=None):
    out = os.path.join(work, f"obj_lanes{lanes}")
    os.makedirs(out, exist_ok=True)
    sources = [os.path.join(rtl_dir or os.path.join(ROOT, "rtl"), name) for name in RTL] + [GATE_CELL, os.path.join(HERE, "tb_jd_solver.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", "tb_jd_solver",
               f"-GLANES={lanes}", "-O2", "--Mdir", out, "-j", "4", "-o", "tb"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(out, "tb")


def run_case(binary, directory, lanes, name, seed, count, remaining, style, order):
    """Runs one case and returns (passed, list of (op, pass, K, cycles, expected))."""
    solver_vectors.build(directory, seed, count, remaining, style, order)
    result = subprocess.run([binary, f"+case={directory}"], capture_output=True, text=True)
    text = result.stdout
    lines = text.splitlines()
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    counts = []
    for op, pass_index, k, _, number in re.findall(r"CYCLES op (\d) pass (\d) count (\d+) lanes (\d) cycles (\d+)", text):
        op, pass_index, k, number = int(op), int(pass_index), int(k), int(number)
        counts.append((op, pass_index, k, number, expected_cycles(op, pass_index, k, lanes)))
    expected_commands = 3 if order == "fused" else 4
    expected_commands += 3 if remaining else 0
    if len(counts) != expected_commands:
        passed = False
        print(f"    {len(counts)} commands finished, expected {expected_commands}")
    wrong = [c for c in counts if c[4] is not None and c[3] != c[4]]
    print(f"lanes {lanes} {name} K {count} remaining {remaining} style {style} order {order} seed {seed}: "
          f"{'PASS' if passed and not wrong else 'FAIL'}")
    for op, pass_index, k, number, expected in counts:
        note = "" if expected is None else f" expected {expected}" + ("" if number == expected else " MISMATCH")
        print(f"    {OP_NAMES[op]} pass {pass_index} K' {k} cycles {number}{note}")
    for line in lines:
        if line.startswith("QUEUE") or line.startswith("ERROR"):
            print(f"    {line}")
    if not passed:
        print(text[-3000:])
    return passed and not wrong, counts


def scenarios(lanes, rng):
    """Fixed cases: unused lanes in the last round, saturating correlations
    and the correlate command on its own."""
    cases = []
    if lanes == 5:
        cases.append(("full_16", 16, list(range(16)), "channel", "fused"))
        cases.append(("last_round_16", 16, list(range(1, 16)), "random", "fused"))
    if lanes == 6:
        for remaining in (13, 14, 15):
            cases.append((f"second_{remaining}", 16, list(range(16 - remaining, 16)), "channel", "fused"))
    cases.append(("saturate", 16, list(range(1, 16)), "saturate", "fused"))
    cases.append(("saturate_7", 7, [0, 2, 3, 6], "saturate", "fused"))
    cases.append(("separate", rng.randint(2, 16), None, "channel", "separate"))
    return cases


def code_lists(count):
    """Second pass lists of count codes out of 16: contiguous, without the
    first code, and every other code first."""
    alternate = sorted(([c for c in range(0, 16, 2)] + [c for c in range(1, 16, 2)])[:count])
    return {"contiguous": list(range(count)), "first_removed": list(range(1, count + 1)), "every_other": alternate}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "solver", "unit"))
    parser.add_argument("--rtl", default=None, help="folder of the solver RTL, for checks on a changed copy")
    parser.add_argument("--lanes", type=int, nargs="+", default=[4])
    parser.add_argument("--cases", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, nargs="*")
    parser.add_argument("--style", default="channel")
    parser.add_argument("--sweep", action="store_true", help="also K = 1..16 and second pass lists with gaps, with a table of the counts")
    parser.add_argument("--no-scenarios", action="store_true")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    failures = 0
    runs = 0
    table = {}
    for lanes in args.lanes:
        binary = build(args.work, lanes, args.rtl)
        cases = []
        for index in range(args.cases):
            count = args.count[index % len(args.count)] if args.count else rng.randint(1, 16)
            remaining = sorted(rng.sample(range(count), rng.randint(1, count))) if count > 1 else [0]
            cases.append((f"case_{index}", count, remaining, args.style, "fused"))
        if not args.no_scenarios:
            cases += scenarios(lanes, rng)
        if args.sweep:
            for count in range(1, 17):
                cases.append((f"sweep_{count}", count, list(range(count)), args.style, "fused"))
            for count in range(1, 16):
                for label, codes in code_lists(count).items():
                    if label != "contiguous":
                        cases.append((f"list_{label}_{count}", 16, codes, args.style, "fused"))
        for name, count, remaining, style, order in cases:
            seed = rng.getrandbits(32)
            directory = os.path.join(args.work, f"{name}_{lanes}")
            passed, counts = run_case(binary, directory, lanes, name, seed, count, remaining, style, order)
            runs += 1
            failures += 0 if passed else 1
            for op, pass_index, k, number, _ in counts:
                label = name.split("_")[1] if name.startswith("list_") else "contiguous"
                table.setdefault((lanes, OP_NAMES[op], pass_index, k, label if pass_index == 1 else "all"), set()).add(number)
    if args.sweep:
        print("COUNTS lanes op pass K' list cycles")
        for key in sorted(table):
            print("COUNTS", *key, ",".join(str(v) for v in sorted(table[key])))
    print(f"{runs - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
