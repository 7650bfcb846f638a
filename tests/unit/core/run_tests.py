#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
TESTS = os.path.relpath(HERE, ROOT)

UNITS = {
    "builder": ("tb_builder", ["tb_builder.sv", "tb_memory.sv", "jd_clock_gate.sv"], ["jd_builder.sv"]),
    "decision": ("tb_decision", ["tb_decision.sv", "tb_memory.sv"], ["jd_decision.sv"]),
    "cancel": ("tb_cancel", ["tb_cancel.sv", "tb_memory.sv", "jd_clock_gate.sv"], ["jd_cancel.sv"]),
    "core": ("tb_core", ["tb_core.sv", "tb_memory.sv", "jd_solver.sv", "jd_clock_gate.sv"],
             ["jd_core.sv", "jd_field_ctrl.sv", "jd_builder.sv", "jd_decision.sv", "jd_cancel.sv",
              "jd_out_engine.sv"]),
}

# file holding an expected value, and the word to corrupt, for the failing runs
CORRUPT = {
    "builder": ("response.hex", 3),
    "decision": ("meta.hex", 4),
    "cancel": ("residual.hex", 100),
    "core": ("symbols.hex", 30),
}

RESET_POINTS = (3, 40, 700, 1500, 2700, 3500, 4200, 5200, 5900, 6100, 6150, 6200, 6250, 6300, 6700, 7600, 9000)


def file_list(build, unit):
    top, tests, rtl = UNITS[unit]
    path = os.path.join(build, f"{unit}.f")
    with open(path, "w") as handle:
        for name in tests:
            handle.write(os.path.join(TESTS, name) + "\n")
        for name in rtl:
            handle.write(os.path.join("rtl", name) + "\n")
    return path, top


def run(template, build, unit, plusargs, timeout=120):
    files, top = file_list(build, unit)
    command = shlex.split(template.format(files=files, top=top)) + plusargs
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    text = result.stdout + result.stderr
    results = re.findall(r"^RESULT .*$", text, re.M)
    passed = (result.returncode == 0 and len(results) == 1 and results[0].endswith("errors=0")
              and not re.search(r"%Error|Assertion failed|\$error|BENCH FAIL", text))
    summary = results[0] if results else "no RESULT line"
    return passed, summary + "".join("\n  " + line for line in text.splitlines()
                                     if line.startswith(("FIELD", "PHASE", "core reset")))


def corrupted_copy(source, target, name, index):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = os.path.join(target, name)
    with open(path) as handle:
        lines = handle.read().split()
    value = int(lines[index], 16) ^ 1
    lines[index] = f"{value:0{len(lines[index])}x}"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="run the core unit tests")
    parser.add_argument("--build", default="build/core", help="build folder, from the repository root")
    parser.add_argument("--only", choices=sorted(UNITS), action="append", help="run these units only")
    args = parser.parse_args()
    template = os.environ.get("SIM_UNIT")
    if not template:
        print("FAIL: SIM_UNIT is not set, so no test can run")
        return 1
    build = os.path.join(ROOT, args.build)
    vectors = os.path.join(build, "vectors")
    os.makedirs(build, exist_ok=True)
    generate = subprocess.run([sys.executable, os.path.join(HERE, "make_vectors.py"), vectors])
    if generate.returncode != 0:
        print("FAIL: vectors not written")
        return 1

    runs = []
    for unit in args.only or sorted(UNITS):
        folder = os.path.join(vectors, unit)
        cases = sorted(os.listdir(folder))
        if unit != "core":
            for case in cases:
                runs.append((unit, case, [f"+dir={os.path.join(folder, case)}"], True))
            continue
        for case in cases:
            runs.append((unit, case, [f"+dir0={os.path.join(folder, case)}"], True))
        sequence = ["wl_8_8", "excluded", "wl_none", "wl_15_1", "two_codes", "wl_1_15", "one_code"]
        plus = [f"+dir{i}={os.path.join(folder, name)}" for i, name in enumerate(sequence)]
        runs.append((unit, "sequence, stalls 40%", plus + ["+stall=40"], True))
        for point in RESET_POINTS:
            plus = [f"+dir0={os.path.join(folder, 'wl_8_8')}", f"+dir1={os.path.join(folder, 'two_codes')}"]
            runs.append((unit, f"core reset at {point}", plus + [f"+reset_at={point}", "+stall=20"], True))

    for unit in args.only or sorted(UNITS):
        folder = os.path.join(vectors, unit)
        first = sorted(os.listdir(folder))[0]
        bad = os.path.join(build, "corrupted", unit)
        name, index = CORRUPT[unit]
        corrupted_copy(os.path.join(folder, first), bad, name, index)
        key = "+dir0=" if unit == "core" else "+dir="
        runs.append((unit, f"corrupted {first}/{name}", [key + bad], False))

    failures = 0
    for unit, case, plusargs, should_pass in runs:
        passed, summary = run(template, build, unit, plusargs)
        good = passed == should_pass
        failures += not good
        verdict = "PASS" if good else "FAIL"
        expectation = "" if should_pass else " (must fail: " + ("failed" if not passed else "passed") + ")"
        print(f"{verdict} {unit} {case}{expectation}: {summary}")
    print(f"{len(runs) - failures} of {len(runs)} runs as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
