#!/usr/bin/env python3
import argparse
import json
import os
import queue
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OUT = ROOT / "build" / "gates"
BENCH_TOP = "jd_tb"
PERIOD = "+period_ns=7.3"
GATE_MODEL = ROOT / "tests" / "unit" / "periphery" / "sg13g2_slgcp_1.sv"
SRAM_MODELS = (
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)

FUNCTIONAL = "functional"
POWER = "power only"

# expected kind of every gate, by file and instance path
# the excluded_second and command gates are functional, but no top-level run
# sees them held open: they are the listed misses of this script, and the
# core and solver unit benches catch them
EXPECTED = {
    ("jd_builder.sv", "u_tap_gate"): FUNCTIONAL,
    ("jd_core.sv", "u_builder_gate"): POWER,
    ("jd_core.sv", "u_decision_gate"): POWER,
    ("jd_core.sv", "u_cancel_gate"): POWER,
    ("jd_core.sv", "u_lanes_gate"): POWER,
    ("jd_field_ctrl.sv", "u_config_gate"): FUNCTIONAL,
    ("jd_field_ctrl.sv", "u_header_gate"): FUNCTIONAL,
    ("jd_field_ctrl.sv", "u_excluded_first_gate"): FUNCTIONAL,
    ("jd_field_ctrl.sv", "u_excluded_second_gate"): FUNCTIONAL,
    ("jd_field_ctrl.sv", "u_output_gate"): FUNCTIONAL,
    ("jd_field_ctrl.sv", "u_list_gate"): FUNCTIONAL,
    ("jd_field_ctrl.sv", "u_count_gate"): FUNCTIONAL,
    ("jd_lane.sv", "g_entry.u_gate"): FUNCTIONAL,
    ("jd_lane.sv", "u_operand_gate"): POWER,
    ("jd_lane.sv", "u_product_gate"): POWER,
    ("jd_lane.sv", "u_term_gate"): POWER,
    ("jd_lane.sv", "g_acc.u_acc_gate"): FUNCTIONAL,
    ("jd_lane.sv", "u_result_gate"): FUNCTIONAL,
    ("jd_out_engine.sv", "g_queue.u_gate"): FUNCTIONAL,
    ("jd_pivot.sv", "g_entry.u_gate"): FUNCTIONAL,
    ("jd_solver.sv", "g_queue.u_gate"): FUNCTIONAL,
    ("jd_solver.sv", "g_aux.u_gate"): FUNCTIONAL,
    ("jd_solver.sv", "g_init.u_gate"): FUNCTIONAL,
    ("jd_solver_sequencer.sv", "u_command_gate"): FUNCTIONAL,
    ("jd_sram_256x48.sv", "u_request_gate"): POWER,
    ("jd_sram_256x48.sv", "u_rdata_gate"): POWER,
    ("jd_sram_256x64.sv", "u_request_gate"): POWER,
    ("jd_sram_256x64.sv", "u_rdata_gate"): POWER,
}

INSTANCE = re.compile(r"^\s*jd_clock_gate\s+(?:#\s*\(.*\)\s*)?(\w+)\s*\(")
LOOP = re.compile(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=[^;]*;\s*([^;]*);[^)]*\)\s*begin\s*:\s*(\w+)")
ENABLE = re.compile(r"\.enable\s*\(")


class Broken(Exception):
    pass


@dataclass
class Gate:
    number: int
    path: Path
    line: int
    instance: str
    loops: list
    enable: str
    start: int
    end: int
    expected: str = ""

    @property
    def name(self):
        return ".".join([label for label, _ in self.loops] + [self.instance])

    @property
    def title(self):
        return f"{self.path.stem}.{self.name}"

    @property
    def where(self):
        return f"{self.path.name}:{self.line}"


@dataclass
class Mutant:
    number: int
    gate: Gate = None
    folder: Path = None
    build_error: str = ""
    results: dict = field(default_factory=dict)


def strip_comment(text):
    return text.split("//", 1)[0]


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


# every jd_clock_gate instance with its enable text and enclosing generate loops
def find_gates(rtl):
    gates = []
    for path in sorted(rtl.glob("*.sv")):
        lines = path.read_text().splitlines()
        code = [strip_comment(line) for line in lines]
        blocks = []
        for index, text in enumerate(code):
            if re.match(r"^\s*module\b", text):
                blocks = []
            if re.search(r"\bjd_clock_gate\b", text) and not re.match(r"^\s*module\b", text):
                found = INSTANCE.match(text)
                if not found:
                    raise Broken(f"{path.name}:{index + 1}: jd_clock_gate text not read as an instance")
                gates.append(instance_enable(path, code, index, found.group(1), [b for b in blocks if b]))
            loop = LOOP.search(text)
            for token in re.findall(r"\b(begin|end)\b", text):
                if token == "begin":
                    blocks.append((loop.group(3), f"{loop.group(1)}: {loop.group(2).strip()}") if loop else None)
                    loop = None
                elif not blocks:
                    raise Broken(f"{path.name}:{index + 1}: end without begin")
                else:
                    blocks.pop()
    for number, gate in enumerate(gates, start=1):
        gate.number = number
    return gates


def instance_enable(path, code, first, instance, loops):
    enables = []
    for index in range(first, len(code)):
        for found in ENABLE.finditer(code[index]):
            enables.append((index, found))
        if index > first and re.search(r"\)\s*;", code[index]):
            break
    else:
        raise Broken(f"{path.name}:{first + 1}: instance {instance} does not close")
    if len(enables) != 1:
        raise Broken(f"{path.name}:{first + 1}: instance {instance} has {len(enables)} .enable connections")
    index, found = enables[0]
    start = found.end() - 1
    end = closing(code[index], start)
    if end is None:
        raise Broken(f"{path.name}:{index + 1}: the enable of {instance} does not close on its line")
    enable = code[index][start + 1:end].strip()
    if enable == "1'b1":
        raise Broken(f"{path.name}:{index + 1}: the enable of {instance} is already 1'b1")
    return Gate(0, path, index + 1, instance, loops, enable, start, end)


def kit_files():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Broken("PDK_ROOT is not set, so the SRAM models can't be found")
    paths = [Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]
    missing = [str(path) for path in paths + [GATE_MODEL] if not path.is_file()]
    if missing:
        raise Broken("missing: " + ", ".join(missing))
    return paths


def make_copy(mutant):
    folder = OUT / str(mutant.number)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    mutant.folder = folder
    gate = mutant.gate
    if gate is None:
        return
    target = folder / "rtl" / gate.path.name
    lines = target.read_text().split("\n")
    text = lines[gate.line - 1]
    if text[gate.start + 1:gate.end].strip() != gate.enable:
        raise Broken(f"mutant {mutant.number}: {gate.where} no longer holds the enable text")
    lines[gate.line - 1] = text[:gate.start + 1] + "1'b1" + text[gate.end:]
    target.write_text("\n".join(lines))
    if target.read_text() == gate.path.read_text():
        raise Broken(f"mutant {mutant.number}: the copy of {gate.path.name} did not change")


def build(mutant, design, kit, threads):
    files = [mutant.folder / name if name.startswith("rtl/") else ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
               "--timescale", design["bench"]["timescale"], "-DFUNCTIONAL",
               *map(str, kit), str(GATE_MODEL), *map(str, files), *map(str, bench),
               "--top-module", design["bench"]["top"], "--Mdir", str(mutant.folder / "obj")]
    log = mutant.folder / "build.log"
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = mutant.folder / "obj" / f"V{design['bench']['top']}"
    if status != 0 or not binary.is_file():
        mutant.build_error = f"build failed (exit {status}), see {log.relative_to(ROOT)}"
        return False

    # the precompiled headers are most of the folder and are not needed to run
    for header in (mutant.folder / "obj").glob("*.gch"):
        header.unlink()
    return True


def run(mutant, design, index, plusargs, limit):
    binary = mutant.folder / "obj" / f"V{design['bench']['top']}"
    log = mutant.folder / f"run_{index}.log"
    command = [str(binary), *plusargs.split(), PERIOD]
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               process_group=0)
    try:
        text, _ = process.communicate(timeout=limit)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text, _ = process.communicate()
        status = None
    log.write_text(" ".join(command) + "\n" + text)

    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
    if status is None:
        return "time-out", f"no end after {limit} s"
    if status < 0:
        return "crash", f"killed by signal {-status}"
    if status == 0 and lines and lines[-1] == "BENCH PASS" and not failures:
        return "pass", ""
    reason = failures[0] if failures else f"exit {status}, last line {lines[-1] if lines else 'none'!r}"
    return "fail", reason


# builds and bench runs share a pool of workers and of threads, runs first so that finished mutants report early
def schedule(mutants, design, jobs):
    kit = kit_files()
    runs = design["bench"]["plusargs"]
    limit = design["bench"]["seconds"]
    threads = max(1, jobs // len(mutants))
    tasks = queue.PriorityQueue()
    state = {"pending": 0, "free": jobs, "order": 0}
    condition = threading.Condition()

    def put(priority, task):
        with condition:
            state["order"] += 1
            state["pending"] += 1
            tasks.put((priority, state["order"], task))

    for mutant in mutants:
        put(1, ("build", mutant, None))

    def worker():
        while True:
            with condition:
                if state["pending"] == 0:
                    return
            try:
                _, _, (kind, mutant, index) = tasks.get(timeout=1)
            except queue.Empty:
                continue
            need = threads if kind == "build" else 1
            with condition:
                condition.wait_for(lambda: state["free"] >= need)
                state["free"] -= need
            try:
                if kind == "build":
                    if build(mutant, design, kit, threads):
                        for number in range(len(runs)):
                            put(0, ("run", mutant, number))
                    print(f"built {mutant.number}", file=sys.stderr, flush=True)
                else:
                    mutant.results[index] = run(mutant, design, index, runs[index], limit)
            except Exception as error:
                mutant.build_error = mutant.build_error or f"{kind} raised {error!r}"
            finally:
                with condition:
                    state["free"] += need
                    state["pending"] -= 1
                    condition.notify_all()

    workers = [threading.Thread(target=worker) for _ in range(jobs)]
    for thread in workers:
        thread.start()
    for thread in workers:
        thread.join()


def judge(mutant, runs):
    if mutant.build_error:
        return "error", mutant.build_error
    if len(mutant.results) != len(runs):
        return "error", f"{len(mutant.results)} of {len(runs)} runs ended"
    crashes = [index for index, (status, _) in mutant.results.items() if status == "crash"]
    if crashes:
        return "error", f"run {runs[crashes[0]]} crashed, see {mutant.folder.relative_to(ROOT)}/run_{crashes[0]}.log"
    failing = sorted(index for index, (status, _) in mutant.results.items() if status != "pass")
    if not failing:
        return "passes", ""
    first = failing[0]
    return "fails", f"{runs[first]} ({mutant.results[first][0]}), {len(failing)} of {len(runs)} fail"


def main():
    parser = argparse.ArgumentParser(description="hold each clock gate open and run the top-level testbench")
    parser.add_argument("numbers", type=int, nargs="*", help="mutants to run, all when none is given")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="print the gates and their numbers only")
    arguments = parser.parse_args()

    start = time.time()
    try:
        design = json.loads((ROOT / "design.json").read_text())
        gates = find_gates(ROOT / "rtl")
        design_files = {Path(name).name for name in design["files"] if name.startswith("rtl/")}
        problems = []
        for gate in gates:
            gate.expected = EXPECTED.get((gate.path.name, gate.name), "")
            if not gate.expected:
                problems.append(f"{gate.where} {gate.name} has no expected kind in the table")
            if gate.path.name not in design_files:
                problems.append(f"{gate.where} {gate.name} is in a file that the design does not build")
        found = {(gate.path.name, gate.name) for gate in gates}
        for key in sorted(set(EXPECTED) - found):
            problems.append(f"{key[0]} {key[1]} is in the table but not in the RTL")
        if problems:
            raise Broken("; ".join(problems))
    except Broken as error:
        print(f"ERROR {error}")
        return 1

    if arguments.list:
        for gate in gates:
            loop = f"  loop {', '.join(text for _, text in gate.loops)}" if gate.loops else ""
            print(f"{gate.number:3d} {gate.where:28s} {gate.name:28s} {gate.expected:11s} {gate.enable}{loop}")
        return 0

    if arguments.jobs < 1:
        print("ERROR --jobs must be at least 1")
        return 1
    chosen = arguments.numbers or [gate.number for gate in gates]
    unknown = [number for number in chosen if not 1 <= number <= len(gates)]
    if unknown:
        print(f"ERROR no mutant {unknown[0]}, the numbers run from 1 to {len(gates)}")
        return 1

    # mutant 0 is the unchanged RTL, which must pass every run for the other verdicts to mean anything
    mutants = [Mutant(0)] + [Mutant(number, gates[number - 1]) for number in sorted(set(chosen))]
    OUT.mkdir(parents=True, exist_ok=True)
    try:
        for mutant in mutants:
            make_copy(mutant)
        schedule(mutants, design, arguments.jobs)
    except Broken as error:
        print(f"ERROR {error}")
        return 1

    runs = design["bench"]["plusargs"]
    wrong = 0
    rows = []
    print(f"{'':3s} {'gate':40s} {'line':26s} {'expected':11s} {'result':22s} failing run")
    for mutant in mutants:
        outcome, detail = judge(mutant, runs)
        if mutant.gate is None:
            result = "passes" if outcome == "passes" else outcome
            good = outcome == "passes"
            print(f"{0:3d} {'none (unchanged RTL)':40s} {'':26s} {'passes':11s} {result:22s} {detail}")
            wrong += not good
            continue
        gate = mutant.gate
        if outcome == "error":
            result, good = "error", False
        elif gate.expected == FUNCTIONAL:
            result, good = ("caught", True) if outcome == "fails" else ("SURVIVED", False)
        else:
            result, good = ("no effect", True) if outcome == "passes" else ("CHANGED A RESULT", False)
        wrong += not good
        shared = ""
        if gate.loops:
            shared = "  one mutant holds every instance of loop " + ", ".join(
                f"{label} ({text})" for label, text in gate.loops) + " open"
        print(f"{gate.number:3d} {gate.title:40s} {gate.where:26s} {gate.expected:11s} {result:22s} {detail}{shared}")
        rows.append("\t".join([str(gate.number), gate.title, gate.where, gate.enable, gate.expected, result,
                               " | ".join(f"{runs[index]}: {mutant.results[index][0]} {mutant.results[index][1]}"
                                          for index in sorted(mutant.results)
                                          if mutant.results[index][0] != "pass")]))

    table = OUT / "verdicts.tsv"
    table.write_text("# written by tests/gates/run.py\nnumber\tgate\tline\tenable\texpected\tresult\tfailing runs\n"
                     + "".join(row + "\n" for row in rows))
    minutes = (time.time() - start) / 60
    print(f"{len(mutants) - 1} mutants, {len(runs)} runs each with {PERIOD}, {wrong} verdicts differ from the "
          f"table or could not be made, {minutes:.1f} min, details in {table.relative_to(ROOT)}")
    print("a mutant changes its module's text, so it reaches every instance of that module")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
