import argparse
import os
import random
import re
import subprocess
import sys

import solver_vectors

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = ["jd_solver.sv", "jd_solver_sequencer.sv", "jd_lane.sv", "jd_pivot.sv", "jd_recip.sv"]


def build(work, lanes):
    out = os.path.join(work, f"obj_lanes{lanes}")
    os.makedirs(out, exist_ok=True)
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL] + [os.path.join(HERE, "tb_jd_solver.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--top-module", "tb_jd_solver",
               f"-GLANES={lanes}", "-O2", "--Mdir", out, "-j", "4", "-o", "tb"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(out, "tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "solver", "unit"))
    parser.add_argument("--lanes", type=int, nargs="+", default=[4])
    parser.add_argument("--cases", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, nargs="*")
    parser.add_argument("--style", default="channel")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    failures = 0
    for lanes in args.lanes:
        binary = build(args.work, lanes)
        for index in range(args.cases):
            count = args.count[index % len(args.count)] if args.count else rng.randint(1, 16)
            remaining = sorted(rng.sample(range(count), rng.randint(1, count))) if count > 1 else [0]
            seed = rng.getrandbits(32)
            directory = os.path.join(args.work, f"case_{lanes}_{index}")
            solver_vectors.build(directory, seed, count, remaining, args.style)
            result = subprocess.run([binary, f"+case={directory}"], capture_output=True, text=True)
            text = result.stdout
            lines = text.splitlines()
            passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
            cycles = re.findall(r"CYCLES op (\d) pass (\d) count (\d+) lanes (\d) cycles (\d+)", text)
            print(f"lanes {lanes} case {index} K {count} remaining {remaining} seed {seed}: {'PASS' if passed else 'FAIL'}")
            for op, pass_index, k, _, number in cycles:
                print(f"    op {op} pass {pass_index} K' {k} cycles {number}")
            for line in lines:
                if line.startswith("QUEUE"):
                    print(f"    {line}")
            if not passed:
                failures += 1
                print(text[-3000:])
    print("ALL PASS" if failures == 0 else f"{failures} FAILED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
