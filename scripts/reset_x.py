#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/reset_x/tb_reset_x.sv"
TOP = "tb_reset_x"
VARIABLE = "SIM_RESET"

# core and control release in ns, each at least 2.9 ns from a rising edge of its own clock
SCENARIOS = (
    ("together", 300.0, 300.0),
    ("control first", 1000.0, 300.0),
    ("core first", 300.0, 1000.0),
)

KIT_MODELS = (
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)

RESULT = re.compile(r"^RESULT checks=(\d+) errors=(\d+)$", re.M)
DATA = re.compile(r"^DATA (\w+) unknown=(\d+)/(\d+) known_from=(\S+) value=(\S+)$", re.M)
START = re.compile(r"^START( \w+=[01xz])+$", re.M)
CONTROL = re.compile(r"^CONTROL( \w+=[01xz])+$", re.M)
DATA_OUTPUTS = ("sym_data", "reg_rdata", "scan_out")
BENCH_LINE = re.compile(r"^(RUN|START|CONTROL|DATA|RESULT) |^further messages on \w+ suppressed$|^\s+Time: ")
ERROR_LINE = re.compile(r"\b(error|fatal|assertion)\b", re.I)


class Unusable(Exception):
    pass


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Unusable("PDK_ROOT is not set, so the kit models can't be found")
    paths = [os.path.join(pdk, "ihp-sg13g2", "libs.ref", name) for name in KIT_MODELS]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Unusable("kit model missing: " + ", ".join(missing))
    return paths


def rtl_files(rtl_root):
    with open(os.path.join(ROOT, "design.json")) as handle:
        names = json.load(handle)["files"]
    paths = [os.path.join(rtl_root, name) for name in names]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Unusable("RTL file missing: " + ", ".join(missing))
    return paths


def cut_resets(source, target, pattern):
    # ties RESET_B high on every flip-flop whose register name matches, for the runs that must fail
    with open(source) as handle:
        text = handle.read()
    register = re.compile(pattern)
    cut = []

    def replace(match):
        name = match.group(2)
        base = re.sub(r"(\[\d+\])*\$.*$", "", name)
        if not register.fullmatch(base):
            return match.group(0)
        body, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", match.group(3))
        if count != 1:
            return match.group(0)
        cut.append(name)
        return match.group(1) + body + ");"

    instance = re.compile(r"(\bsg13g2_\w+\s+\\?(\S+)\s*\()(.*?)\);", re.S)
    text = instance.sub(replace, text)
    if not cut:
        raise Unusable(f"no flip-flop with a reset matches {pattern}")
    with open(target, "w") as handle:
        handle.write(text)
    return cut


def summarize(text):
    parts = []
    for name, unknown, width, known, value in DATA.findall(text):
        if known == "never":
            parts.append(f"{name} {unknown}/{width} unknown at the end ({value})")
        else:
            parts.append(f"{name} known from {known} ns")
    return "; ".join(parts)


def run(template, build, label, files, plusargs, timeout):
    slug = re.sub(r"[^a-z0-9]+", "_", label.lower()).strip("_")
    listing = os.path.join(build, slug + ".f")
    log = os.path.join(build, slug + ".log")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = shlex.split(template.format(files=listing, top=TOP)) + plusargs
    start = time.monotonic()
    text = ""
    note = ""
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   process_group=0)
    except OSError as error:
        note = f"simulator did not start: {error}"
        status = None
    else:
        try:
            text, _ = process.communicate(timeout=timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            # the simulator may have children of its own, so the whole group goes
            os.killpg(process.pid, signal.SIGKILL)
            text, _ = process.communicate()
            note = f"time-out after {timeout} s"
            status = None
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n" + text + note + "\n")

    results = RESULT.findall(text)
    data = {match[0] for match in DATA.findall(text)}
    problems = []
    if status is None:
        problems.append(note)
    elif status != 0:
        problems.append(f"exit {status}")
    if len(results) != 1:
        problems.append(f"{len(results)} RESULT lines")
    elif int(results[0][1]) != 0:
        problems.append(f"{results[0][1]} errors")
    elif int(results[0][0]) == 0:
        problems.append("no checks")
    if data != set(DATA_OUTPUTS):
        problems.append("data lines missing")
    if not START.search(text) or not CONTROL.search(text):
        problems.append("START or CONTROL line missing")
    errors = [line.strip() for line in text.splitlines() if ERROR_LINE.search(line)]
    if errors and not problems:
        problems.append("error text in the log")
    unexpected = [line.strip() for line in text.splitlines()
                  if line.strip() and not BENCH_LINE.search(line) and not ERROR_LINE.search(line)]
    if unexpected:
        problems.append(f"{len(unexpected)} lines not understood, the first: {unexpected[0]}")

    passed = not problems
    checks = results[0][0] if results else "no"
    line = f"{'PASS' if passed else 'FAIL'} {label}: {checks} checks"
    if problems:
        line += ", " + ", ".join(problems)
    data_summary = summarize(text)
    if data_summary:
        line += "; " + data_summary
    line += f" ({seconds:.1f} s, {os.path.relpath(log, ROOT)})"
    for error in errors[:4]:
        line += "\n  " + error
    return passed, line


def targets(args, build):
    models = kit_models()
    bench = os.path.join(ROOT, BENCH)
    found = []
    if args.only != "netlist":
        found.append(("rtl", models + rtl_files(os.path.abspath(args.rtl_root)) + [bench], []))
    if args.netlist and args.only != "rtl":
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            raise Unusable(f"netlist {args.netlist} not found")
        name = "netlist"
        if args.cut_reset:
            copy = os.path.join(build, "cut_reset.v")
            cut = cut_resets(netlist, copy, args.cut_reset)
            print(f"reset tied high on {len(cut)} flip-flops: {', '.join(cut[:8])}")
            netlist = copy
            name = "cut netlist"
        found.append((name, models + [netlist, bench], ["+gate"]))
    if not found:
        raise Unusable("nothing to run")
    return found


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the control outputs")
    parser.add_argument("--netlist", help="gate-level netlist, run after the RTL")
    parser.add_argument("--only", choices=("rtl", "netlist"), help="run the RTL or the netlist alone")
    parser.add_argument("--cut-reset", metavar="REGEX",
                        help="tie RESET_B high on the netlist's registers of these names (a run that must fail)")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that the file list of design.json is read from")
    parser.add_argument("--build", default="build/reset_x", help="build folder, from the repository root")
    parser.add_argument("--cycles", type=int, default=400, help="cycles of each clock watched after the release")
    parser.add_argument("--jobs", type=int, default=3, help="runs at once, at most 4")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()
    if args.cut_reset and not args.netlist:
        parser.error("--cut-reset needs --netlist")
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs must be 1 to 4")

    build = os.path.join(ROOT, args.build)
    template = os.environ.get(VARIABLE, "")
    try:
        if not template:
            raise Unusable(f"{VARIABLE} is not set, so no run can start")
        if "{files}" not in template or "{top}" not in template:
            raise Unusable(f"{VARIABLE} lacks the {{files}} or {{top}} placeholder")
        os.makedirs(build, exist_ok=True)
        found = targets(args, build)
    except Unusable as problem:
        print(f"FAIL: {problem}")
        print("reset x: 0 passed, 1 failed")
        return 1

    jobs = []
    for target, files, extra in found:
        for name, core, ctrl in SCENARIOS:
            plusargs = [f"+core_release={core}", f"+ctrl_release={ctrl}", f"+cycles={args.cycles}"] + extra
            jobs.append((f"{target} {name}", files, plusargs))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda job: run(template, build, *job, args.timeout), jobs))

    passed = 0
    for good, line in outcomes:
        passed += good
        print(line)
    failed = len(outcomes) - passed
    print(f"reset x: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
