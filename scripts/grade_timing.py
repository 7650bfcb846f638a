#!/usr/bin/env python3
"""Slack histogram and classes of the failing paths of a timing run.

Reads the two reports of scripts/grade_timing.tcl (REPORT.endpoints.txt, one
line a timed endpoint, and REPORT.paths.txt, the worst path into each endpoint
that misses) and writes a text report: the histogram of endpoint slack, and
the misses grouped by the units of their start and end, with the worst slack,
logic levels, the share of the data path spent in wires and the clock skew
(capture arrival less launch arrival at the registers).

    grade_timing.py REPORT [--out FILE] [--bin 0.1]

Every line of the endpoint report must parse, and every path in the path
report must carry a startpoint, an endpoint, a data arrival and a slack; a
line that doesn't stops the script with exit 1, as does an empty report.
"""
import argparse
import collections
import re
import statistics
import sys

ENDPOINT = re.compile(r"^(\S+)\s+\((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(max_delay/setup|min_delay/hold|recovery|removal|setup|hold)\b.*group\s+(\S+)$|^\S+ group \S+$")
STEP = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")


def fail(text):
    print(f"FAIL grade timing: {text}")
    sys.exit(1)


def unit_of(name):
    """The unit of a register or pin: its hierarchical prefix, lanes and
    entries folded together."""
    name = name.split("/")[0]
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)" if not name.startswith("u_") else name
    unit = ".".join(parts[:-1])
    return re.sub(r"\[\d+\]", "[*]", unit)


def read_endpoints(path):
    rows = []
    group = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("---") or text.lstrip().startswith(("Required", "Endpoint")):
                continue
            if " group " in text and "(" not in text:
                group = text.split(" group ")[-1].strip()
                continue
            match = ENDPOINT.match(text.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line: {text}")
            rows.append((group, match.group(1), float(match.group(5)), match.group(6) == "VIOLATED"))
    if not rows:
        fail(f"{path}: no endpoint")
    return rows


def read_paths(path):
    paths = []
    current = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("Startpoint:"):
                current = {"start": text.split()[1], "steps": [], "capture": [], "line": number}
                paths.append(current)
                section = "launch"
                continue
            if current is None:
                continue
            if text.startswith("Endpoint:"):
                current["end"] = text.split()[1]
            elif text.startswith("Path Group:"):
                current["group"] = text.split(":", 1)[1].strip()
            elif text.strip().endswith("data arrival time") and section == "launch":
                current["arrival"] = float(text.split()[0])
                section = "capture"
            elif text.strip().endswith("(VIOLATED)") or text.strip().endswith("(MET)"):
                current["slack"] = float(text.split()[0])
                section = None
            else:
                if text.strip().endswith("clock reconvergence pessimism") and section == "capture":
                    current["crpr"] = float(text.split()[0])
                edge = re.match(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)$", text)
                if edge and section == "capture":
                    current["edge"] = float(edge.group(2))
                match = STEP.match(text)
                if match and section == "launch":
                    current["steps"].append((match.group(5), match.group(6), float(match.group(2)), float(match.group(3))))
                elif match and section == "capture":
                    current["capture"].append((match.group(5), match.group(6), float(match.group(2)), float(match.group(3))))
    for path_ in paths:
        for key in ("end", "arrival", "slack"):
            if key not in path_:
                fail(f"{path}:{path_['line']}: path without {key}")
    return paths


def clock_pin_arrival(steps, register):
    """Arrival at the register's clock pin, from the start of the path."""
    for pin, _cell, _incr, time in steps:
        if pin.startswith(register + "/") and pin.rsplit("/", 1)[1] in ("CLK", "CLK_N", "A_CLK", "GATE"):
            return time
    return None


def describe(path):
    start, end = path["start"], path["end"]
    launch = clock_pin_arrival(path["steps"], start)
    capture = clock_pin_arrival(path["capture"], end)
    if capture is not None:
        capture -= path.get("edge", 0.0)
    # the data path: from the launch clock pin on
    data = []
    seen_clock = launch is None
    for pin, cell, incr, time in path["steps"]:
        if not seen_clock:
            if pin.startswith(start + "/"):
                seen_clock = True
            continue
        data.append((pin, cell, incr, time))
    wire = sum(incr for pin, cell, incr, _ in data[1:] if not cell.startswith("(in)") and is_input(pin, data))
    cells = [step for step in data if not is_input(step[0], data)]
    levels = len([step for step in cells if step[1] not in ("in", "out")]) - (1 if launch is not None else 0)
    total = path["arrival"] - (launch if launch is not None else 0.0)
    if capture is not None:
        capture += path.get("crpr", 0.0)
    return {"launch": launch, "capture": capture, "wire": wire, "levels": levels, "data": total}


INPUT_PINS = {"A", "B", "C", "D", "A1", "A2", "B1", "B2", "C1", "A_N", "B_N", "S", "S0", "S1", "A0", "D0", "D1", "D2", "D3",
              "SCD", "SCE", "RESET_B", "SET_B", "GATE", "CLK", "TE", "E"}


def is_input(pin, _data):
    if "/" not in pin:
        return False
    name = pin.rsplit("/", 1)[1]
    return name in INPUT_PINS or name.startswith("A_") and name not in ("A_DOUT",) and not name.startswith("A_DOUT")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out")
    parser.add_argument("--bin", type=float, default=0.1)
    parser.add_argument("--slack-max", type=float, default=0.0,
                        help="the SLACK_MAX that the timing run was given (default 0, the misses)")
    args = parser.parse_args()

    endpoints = read_endpoints(args.report + ".endpoints.txt")
    paths = read_paths(args.report + ".paths.txt")
    lines = []
    say = lines.append

    violated = [row for row in endpoints if row[3]]
    if args.slack_max == 0.0:
        low = high = len(violated)
    else:
        # the two reports round alike to 0.1 ps; an endpoint at the bound may
        # fall on either side
        low = len([row for row in endpoints if row[2] < args.slack_max - 1e-4])
        high = len([row for row in endpoints if row[2] <= args.slack_max + 1e-4])
    if not low <= len(paths) <= high:
        fail(f"{low} to {high} endpoints lie below {args.slack_max} ns but {len(paths)} paths were reported")

    say(f"timed endpoints: {len(endpoints)}; missing: {len(violated)}; worst slack {min(r[2] for r in endpoints):+.3f} ns; "
        f"total negative slack {sum(r[2] for r in violated):+.3f} ns")
    say("")
    say("endpoint slack by group (ns)")
    for group in sorted({row[0] for row in endpoints}, key=str):
        values = [row[2] for row in endpoints if row[0] == group]
        say(f"  {group}: {len(values)} endpoints, worst {min(values):+.3f}, missing {sum(row[3] for row in endpoints if row[0] == group)}")
    say("")
    say(f"histogram of endpoint slack, all groups, bins of {args.bin} ns")
    width = args.bin
    counts = collections.Counter()
    for _group, _name, slack, _missed in endpoints:
        if slack >= 1.0:
            counts["1.0 and over"] += 1
        else:
            low = int((slack // width)) * width
            counts[round(low, 3)] += 1
    keys = sorted(k for k in counts if k != "1.0 and over")
    scale = max([counts[key] for key in counts if key != "1.0 and over"] or [1])
    for key in keys:
        bar = "#" * max(1, round(50 * counts[key] / scale))
        say(f"  [{key:+.1f}, {key + width:+.1f})  {counts[key]:6d}  {bar}")
    say(f"  1.0 and over      {counts['1.0 and over']:6d}")
    say("")

    classes = collections.defaultdict(list)
    for path in paths:
        info = describe(path)
        key = (unit_of(path["start"]), unit_of(path["end"]))
        classes[key].append((path, info))
    say("failing paths by class: start unit -> end unit" if args.slack_max == 0.0 else
        f"paths below {args.slack_max:+.3f} ns by class: start unit -> end unit")
    say("  skew: capture clock arrival (early, with the derates) less launch arrival (late), plus the")
    say("  reconvergence credit; so it holds the derates' share of the clock paths that the two do not share")
    say("  count  worst   levels(med)  wire%(med)  skew(med)  worst path")
    for key, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p, _ in item[1])):
        worst = min(members, key=lambda m: m[0]["slack"])
        levels = statistics.median(i["levels"] for _, i in members)
        wires = statistics.median(100 * i["wire"] / i["data"] for _, i in members if i["data"] > 0)
        skews = [i["capture"] - i["launch"] + 0.0 for _, i in members if i["capture"] is not None and i["launch"] is not None]
        skew = f"{statistics.median(skews):+.3f}" if skews else "n/a"
        say(f"  {key[0]} -> {key[1]}")
        say(f"  {len(members):5d}  {worst[0]['slack']:+.3f}  {levels:6.1f}  {wires:8.1f}  {skew:>10}  "
            f"{worst[0]['start']} -> {worst[0]['end']}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
