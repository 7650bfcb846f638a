#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)

FIXED_ASSUMPTIONS = {
    "inputs held at constants: scan_en=0",
    "the golden powers up in whatever state serves",
    "control_rule: off (glitches on clocks and resets are not looked for)",
}


def ignored_cells(job):
    for line in job.read_text().splitlines():
        if line.startswith("ignored_cells:"):
            return sorted(name.strip() for name in line.split(":", 1)[1].strip(" []").split(",") if name.strip())
    return []


def cell_counts(netlist, cells):
    counts = dict.fromkeys(cells, 0)
    for match in INSTANCE.finditer(netlist.read_text()):
        if match.group(1) in counts:
            counts[match.group(1)] += 1
    return counts


def check(folder, macros):
    faults = []

    def need(condition, text):
        if not condition:
            faults.append(text)

    status_file = folder / "exit_status"
    status = status_file.read_text().strip() if status_file.exists() else "missing"
    need(status == "0", f"checker exit status {status}")

    report_file = folder / "report.json"
    if not report_file.exists():
        faults.append("no report.json")
        return faults, None
    try:
        report = json.loads(report_file.read_text())
        comparison = report["comparison"]
        golden, candidate = report["designs"]
        counted = report["counted"]
        resources = report["resources"]
        assumptions = report["assumes"]
    except (ValueError, KeyError, TypeError) as error:
        faults.append(f"report.json unreadable: {error!r}")
        return faults, None

    need(str(report.get("schema", "")).startswith("kepler-lec-report/"), f"report schema {report.get('schema')!r}")
    need(report.get("verdict") == "EQUIVALENT", f"verdict {report.get('verdict')}")
    need(report.get("exit_code") == 0, f"report exit code {report.get('exit_code')}")
    need(report.get("end") == "pass", f"end {report.get('end')!r}: {report.get('why')}")
    need(not report.get("reasons"), f"reasons {report.get('reasons')}")
    need(report.get("budget") is None, f"budget {report.get('budget')}")
    need(golden.get("role") == "golden" and candidate.get("role") == "candidate", "designs not in golden, candidate order")

    comparable = comparison.get("compare_points_comparable", 0)
    compared = comparison.get("compare_points_compared", 0)
    need(comparable > 0, "no compare points")
    need(compared == comparable, f"{compared} of {comparable} compare points compared")
    need(comparison.get("sat_result") == "UNSAT", f"solver result {comparison.get('sat_result')!r}")
    need(comparison.get("differences_found") == 0, f"{comparison.get('differences_found')} differences")

    unproved = 0
    for design in (golden, candidate):
        points = design["compare_points"]
        role = design["role"]
        unproved += sum(points.get(key, 0) for key in ("open", "agreed_open", "broken"))
        for key in ("open", "agreed_open", "broken", "one_sided", "cell_mismatch"):
            need(points.get(key) == 0, f"{role}: {key} {points.get(key)}")
        for key, value in points.get("skipped", {}).items():
            need(value == 0, f"{role}: skipped as {key} {value}")
        need(design["free_variables"].get("one_sided") == 0, f"{role}: one-sided inputs {design['free_variables'].get('one_sided')}")
    need(golden["compare_points"].get("collected") == comparable,
         f"golden has {golden['compare_points'].get('collected')} compare points, {comparable} comparable")
    parts = counted.get("outputs_compared", 0) + counted.get("box_pins_compared", 0) + golden["compare_points"].get("sequential_inputs", 0)
    need(parts == comparable, f"outputs, box pins and sequential inputs add up to {parts}, not {comparable}")
    need(counted.get("outputs_compared") == golden["compare_points"].get("top_outputs"),
         f"{counted.get('outputs_compared')} of {golden['compare_points'].get('top_outputs')} outputs compared")

    ignored = ignored_cells(folder / "job.yaml")
    counts = cell_counts(folder / "net" / "netlist.v", ignored + macros)
    dropped = sum(counts[cell] for cell in ignored)
    boxes = sum(counts[cell] for cell in macros)
    need(counted.get("sinks_let_off") == 0, f"cells let off by the checker's own choice: {counted.get('sinks_let_off')}")
    need(counted.get("no_source_let_off") == [False, False], f"undriven nets let off: {counted.get('no_source_let_off')}")
    need(counted.get("instances_dropped") == [0, dropped],
         f"instances dropped {counted.get('instances_dropped')}, the netlist holds {dropped} of the ignored cells")

    expected = set(FIXED_ASSUMPTIONS)
    expected.add(f"boxes, compared at their pins alone: {boxes}")
    if ignored:
        expected.add("cells ignored: " + ", ".join(ignored))
        expected.add(f"instances dropped: 0 in the golden, {dropped} in the candidate")
    for assumption in assumptions:
        need(assumption in expected, f"unexpected assumption: {assumption}")
    for assumption in sorted(expected - set(assumptions)):
        need(False, f"assumption missing: {assumption}")

    proved = compared - unproved if comparison.get("sat_result") == "UNSAT" and comparison.get("differences_found") == 0 else 0
    figures = {
        "compare points": comparable,
        "proved": proved,
        "outputs": counted.get("outputs_compared"),
        "macro pins": counted.get("box_pins_compared"),
        "sequential inputs": golden["compare_points"].get("sequential_inputs"),
        "macros": boxes,
        "instances left out": ", ".join(f"{counts[cell]} {cell}" for cell in ignored if counts[cell]) or "none",
        "checker wall time (s)": round(resources.get("wall_s", 0), 1),
        "checker cpu time (s)": round(resources.get("cpu_s", 0), 1),
        "peak memory (MB)": resources.get("peak_rss_mb"),
        "verdict": f"{report.get('verdict')}, exit {status}",
    }
    return faults, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", default="")
    args = parser.parse_args()

    faults, figures = check(args.folder, args.macros.split())
    lines = [f"netlist {args.netlist}"]
    if figures:
        lines += [f"{name} {value}" for name, value in figures.items()]
    lines += [f"FAILED {fault}" for fault in faults]
    lines.append(("FAIL" if faults else "PASS") + f" equivalence {args.folder}")
    (args.folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        log = args.folder / "run.log"
        if log.exists():
            print("".join(log.read_text().splitlines(keepends=True)[-10:]), end="")
        sys.exit(1)


if __name__ == "__main__":
    main()
