#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

# file, text, replacement, what the bench must report
# the first three gates only save power, so only the hold check can see them stuck open
MUTANTS = [
    ("jd_lane.sv", "    .enable    (operand_enable),", "    .enable    (1'b1),", "ERROR lane"),
    ("jd_lane.sv", "    .enable    (product_enable),", "    .enable    (1'b1),", "ERROR lane"),
    ("jd_lane.sv", "    .enable    (term_enable),", "    .enable    (1'b1),", "ERROR lane"),
    ("jd_lane.sv", "      .enable    ((e % 2 == 1 ? write_high : write_low) && write_pair == 4'(e / 2)),",
     "      .enable    (1'b1),", "BENCH FAIL"),
    ("jd_lane.sv", "      .enable    ((acc_enable || acc_first) && acc_select == 1'(k)),", "      .enable    (1'b1),",
     "BENCH FAIL"),
    ("jd_lane.sv", "    .enable    (acc_finish),", "    .enable    (1'b1),", "BENCH FAIL"),
    ("jd_solver.sv", "      .enable    (issue && op_control.finish && queue_write == QUEUE_BITS'(e)),",
     "      .enable    (1'b1),", "BENCH FAIL"),
    ("jd_solver.sv", "      .enable    (control[3].init_aux && aux_write == 1'(e)),", "      .enable    (1'b1),",
     "BENCH FAIL"),
    ("jd_solver.sv", "      .enable    (control[3].init_push && init_write == INIT_BITS'(e)),",
     "      .enable    (1'b1),", "BENCH FAIL"),
    ("jd_pivot.sv", "      .enable    (recip_valid && recip_index == 5'(e)),", "      .enable    (1'b1),",
     "BENCH FAIL"),
    ("jd_solver_sequencer.sv", "    .enable    (start),", "    .enable    (1'b1),", "BENCH FAIL"),
]


def main():
    parser = argparse.ArgumentParser(description="clock gates of the solver held open, one at a time")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "solver", "gate_mutants"))
    parser.add_argument("numbers", type=int, nargs="*")
    args = parser.parse_args()
    missed = 0
    chosen = args.numbers or range(len(MUTANTS))
    for number in chosen:
        name, text, replacement, expected = MUTANTS[number]
        folder = os.path.join(args.work, str(number))
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
        path = os.path.join(folder, "rtl", name)
        body = open(path).read()
        if body.count(text) != 1:
            print(f"{number:2d} {name:24s} not applied")
            missed += 1
            continue
        open(path, "w").write(body.replace(text, replacement))
        command = [sys.executable, os.path.join(HERE, "run_solver_tests.py"), "--rtl", os.path.join(folder, "rtl"),
                   "--work", os.path.join(folder, "work"), "--lanes", "4", "--cases", "1", "--no-scenarios",
                   "--count", "16"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=900)
            log = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired:
            log = "time-out"
            status = None
        open(os.path.join(folder, "run.log"), "w").write(log)
        caught = status not in (0, None) and expected in log
        missed += not caught
        verdict = "caught" if caught else "SURVIVED" if status == 0 else "not judged"
        print(f"{number:2d} {name:24s} {text.strip()[:60]:60s} {verdict}")
    print(f"{len(chosen) - missed} of {len(chosen)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
