#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.0005

GROUPS = ("clock tree", "registers", "combinational logic", "SRAMs", "fill and antenna cells")

SRAM_WRAPPERS = ("u_data0", "u_data1", "u_response", "u_residual", "u_factor0", "u_factor1", "u_symbol")
UNIT_PATTERNS = (
    ("builder", r"u_core\.u_builder\."),
    ("decision", r"u_core\.u_decision\."),
    ("cancel", r"u_core\.u_cancel\."),
    ("lane {}", r"u_core\.u_solver\.g_lane\[(\d+)\]\."),
    ("pivot", r"u_core\.u_solver\.u_pivot\."),
    ("sequencer", r"u_core\.u_solver\.u_sequencer\."),
    ("solver without lanes", r"u_core\.u_solver\."),
    ("output engine", r"u_core\.u_out_engine\."),
    ("field controller", r"u_core\.u_field_ctrl\."),
    ("SRAM wrappers", r"({})\.".format("|".join(SRAM_WRAPPERS))),
    ("input", r"u_input\."),
    ("output", r"u_output\."),
    ("registers and link", r"u_(regs|link)\."),
)
REST = "the rest"
SHARED = "shared clock tree"
UNIT_ORDER = ("builder", "decision", "cancel", "solver without lanes", "lane", "pivot", "sequencer",
              "output engine", "field controller", "SRAM wrappers", "input", "output", "registers and link",
              REST, SHARED)
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clk_trunk)")
BANKS_SHOWN = 20


class Broken(Exception):
    pass


def read_power(path):
    if not path.is_file():
        raise Broken(f"{path} is missing")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise Broken(f"{path} is empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Broken(f"{path} lacks the column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise Broken(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            instance, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise Broken(f"{path}:{number}: a power value is not a number") from None
            if not instance or not cell or not all(math.isfinite(value) for value in values):
                raise Broken(f"{path}:{number}: empty name or power that is not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Broken(f"{path}:{number}: total {total} is not internal + switching + leakage")
            rows.append((instance, cell, internal, switching, leakage, total))
    if not rows:
        raise Broken(f"{path} holds no instance")
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise Broken(f"{path} names an instance twice")
    return rows


def read_reported(path):
    if not path.is_file():
        raise Broken(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        value = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise Broken(f"{path} has no figure power_mw") from None
    return value


def liberty_files(script):
    if not script.is_file():
        raise Broken(f"{script} is missing")
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", script.read_text())
    if not match:
        raise Broken(f"{script} names no Liberty files")
    paths = [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]
    if not paths:
        raise Broken(f"{script} names no Liberty files")
    return paths


class Cell:
    def __init__(self):
        self.pins = {}
        self.clocks = set()
        self.kind = "logic"


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        if not path.is_file():
            raise Broken(f"Liberty file {path} is missing")
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        stack = []
        cell = pin = None
        for line in text.splitlines():
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell())
                elif cell is not None and len(stack) == 3:
                    if kind in ("pin", "bus"):
                        pin = name
                    elif kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable") and cell.kind == "logic":
                        cell.kind = "register"
                    elif kind == "memory":
                        cell.kind = "macro"
            else:
                found = attribute.match(line)
                if found and cell is not None:
                    key, value = found.groups()
                    value = value.strip()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell.kind = "gate"
                    elif len(stack) == 2 and key == "is_macro_cell" and value == "true":
                        cell.kind = "macro"
                    elif len(stack) == 3 and pin is not None and key == "direction":
                        cell.pins[pin] = value
                    elif len(stack) == 3 and pin is not None and key == "clock" and value == "true":
                        cell.clocks.add(pin)
            depth = line.count("{") - line.count("}") - (1 if opened else 0)
            if depth < 0:
                for _ in range(-depth):
                    if not stack:
                        raise Broken(f"{path}: a brace closes no group")
                    closed = stack.pop()
                    if len(stack) == 2:
                        pin = None
                    if len(stack) == 1 and closed == "cell":
                        cell = None
            elif depth > 0:
                raise Broken(f"{path}: more than one group opens on one line: {line.strip()[:60]}")
    for cell in cells.values():
        if not any(direction == "output" for direction in cell.pins.values()) and cell.kind == "logic":
            cell.kind = "physical"
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([(){}\[\],;.:=#])|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark, other = match.groups()
        if other:
            raise Broken(f"netlist: unexpected character {other!r}")
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}


def read_netlist(path):
    if not path.is_file():
        raise Broken(f"{path} is missing")
    netlist = Netlist()
    stream = list(tokens(path.read_text()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", None)

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise Broken(f"netlist {path}: expected {value or kind} near token {position}, found {token[1]!r}")
        position += 1
        return token[1]

    def span():
        if peek() != ("mark", "["):
            return None
        take()
        high = take("number")
        low = high
        if peek() == ("mark", ":"):
            take()
            low = take("number")
        take("mark", "]")
        return high, low

    def bits(name, bounds):
        high, low = bounds
        step = 1 if high >= low else -1
        return [(name, index) for index in range(high, low - step, -step)]

    def expression():
        token = peek()
        if token == ("mark", "{"):
            take()
            result = []
            while True:
                result.extend(expression())
                if peek() == ("mark", ","):
                    take()
                    continue
                take("mark", "}")
                return result
        if token[0] == "const":
            take()
            return [None]
        if token == ("mark", ")"):
            return []
        name = take("name")
        bounds = span()
        if bounds is not None:
            return bits(name, bounds)
        if name in netlist.ranges:
            return bits(name, netlist.ranges[name])
        return [(name, None)]

    take("name", "module")
    take("name")
    depth = 0
    while peek() != ("mark", ";") or depth:
        mark = take()
        depth += {"(": 1, ")": -1}.get(mark, 0)
    take("mark", ";")
    while True:
        word = take("name")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bounds = span()
            while True:
                name = take("name")
                if bounds is not None:
                    netlist.ranges[name] = bounds
                if word != "wire":
                    for key in (bits(name, bounds) if bounds else [(name, None)]):
                        netlist.ports[key] = word
                if peek() == ("mark", ","):
                    take()
                    continue
                take("mark", ";")
                break
            continue
        if word == "assign":
            raise Broken(f"netlist {path}: assign statements are not handled")
        cell = word
        if peek() == ("mark", "#"):
            raise Broken(f"netlist {path}: parameters on instance of {cell}")
        name = take("name")
        take("mark", "(")
        pins = {}
        while peek() != ("mark", ")"):
            take("mark", ".")
            pin = take("name")
            take("mark", "(")
            pins[pin] = [net for net in expression() if net is not None]
            take("mark", ")")
            if peek() == ("mark", ","):
                take()
        take("mark", ")")
        take("mark", ";")
        if name in netlist.instances:
            raise Broken(f"netlist {path}: instance {name} twice")
        netlist.instances[name] = (cell, pins)
    return netlist


def unit_of(name):
    for label, pattern in UNIT_PATTERNS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups()[:1]) if "{}" in label else label
    return REST


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.kind = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                raise Broken(f"cell {cell} of {name} is in no Liberty file")
            library = cells[cell]
            self.kind[name] = library.kind
            for pin, nets in pins.items():
                direction = library.pins.get(pin)
                if direction is None:
                    raise Broken(f"pin {pin} of {cell} ({name}) is in no Liberty file")
                for net in nets:
                    if direction == "output":
                        if net in self.drivers:
                            raise Broken(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
        self.instances = netlist.instances
        self.port_outputs = {net for net, direction in netlist.ports.items() if direction == "output"}

    # back from every clock pin through buffers, inverters and clock gates
    def clock_tree(self):
        tree = set()
        notes = []
        start = []
        for name, (cell, pins) in self.instances.items():
            if self.kind[name] in ("register", "macro", "gate"):
                for pin in self.cells[cell].clocks:
                    start.extend(pins.get(pin, []))
        seen = set()
        while start:
            net = start.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            name, _ = driver
            cell, pins = self.instances[name]
            library = self.cells[cell]
            inputs = [pin for pin, direction in library.pins.items() if direction == "input" and pin in pins]
            if self.kind[name] == "gate":
                tree.add(name)
                start.extend(net for pin in library.clocks for net in pins.get(pin, []))
            elif self.kind[name] == "logic" and len(inputs) == 1 and len(self.outputs[name]) == 1:
                tree.add(name)
                start.extend(pins[inputs[0]])
            elif self.kind[name] not in ("register", "macro") and inputs:
                notes.append(f"clock net {net[0]} is driven by {name} ({cell}), which is not a buffer")
        return tree, notes

    # units of the registers, SRAMs and output ports that each cell reaches
    # through cells that are neither; a clock gate reaches the registers that
    # it clocks, so its enable logic goes with them
    def endpoint_units(self, register_units):
        memo = {}
        for root in self.instances:
            if root in memo or self.kind[root] in ("register", "macro"):
                continue
            stack = [(root, False)]
            active = set()
            while stack:
                name, expanded = stack.pop()
                if name in memo:
                    continue
                following = []
                for net in self.outputs[name]:
                    for load, _ in self.loads.get(net, []):
                        if self.kind[load] not in ("register", "macro", "physical"):
                            following.append(load)
                if not expanded:
                    if name in active:
                        raise Broken(f"combinational loop through {name}")
                    active.add(name)
                    stack.append((name, True))
                    stack.extend((load, False) for load in following if load not in memo)
                    continue
                units = set()
                for net in self.outputs[name]:
                    if net in self.port_outputs:
                        units.add(REST)
                    for load, _ in self.loads.get(net, []):
                        kind = self.kind[load]
                        if kind in ("register", "macro"):
                            units.add(register_units[load])
                        elif kind != "physical":
                            if load not in memo:
                                raise Broken(f"combinational loop through {load}")
                            units |= memo[load]
                memo[name] = frozenset(units)
                active.discard(name)
        return memo


def fold(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"g_lane\[\d+\]", "g_lane[*]", base)
    head, _, tail = base.rpartition(".")
    return (head + "." if head else "") + re.sub(r"\[\d+\]", "[*]", tail)


def breakdown(folder, netlist_path):
    rows = read_power(folder / "power" / "instances.tsv")
    reported = read_reported(folder / "report.json")
    cells = read_liberty(liberty_files(folder / "power" / "power.tcl"))
    netlist = read_netlist(netlist_path)
    design = Design(netlist, cells)

    # every netlist instance has a power line, and only fill cells lack one
    power = {row[0]: row for row in rows}
    unlisted = [name for name in netlist.instances if name not in power]
    if unlisted:
        raise Broken(f"{len(unlisted)} instances of the netlist have no power line, such as {unlisted[0]}")
    for name, cell, *_ in rows:
        if name in netlist.instances:
            continue
        if cell not in cells or cells[cell].kind != "physical":
            raise Broken(f"{name} ({cell}) has a power line but is not in the netlist")

    total = sum(row[5] for row in rows) * 1e3
    if abs(total - reported) > TOLERANCE_MW:
        raise Broken(f"the instances add up to {total:.4f} mW, and the report gives {reported:.4f} mW")

    # the clock tree, found by its connections and compared with its names
    tree, notes = design.clock_tree()
    named = {name for name in netlist.instances if CLOCK_NAMES.match(name)}
    for name in sorted(named - tree):
        notes.append(f"{name} has a clock buffer's name but drives no clock pin")
    for name in sorted(tree - named):
        if design.kind[name] != "gate":
            notes.append(f"{name} ({netlist.instances[name][0]}) is in the clock tree without a clock buffer's name")

    def group_of(name, cell):
        if name in tree:
            return "clock tree"
        kind = cells[cell].kind if cell in cells else "physical"
        return {"register": "registers", "gate": "clock tree", "macro": "SRAMs",
                "physical": "fill and antenna cells"}.get(kind, "combinational logic")

    register_units = {name: ("SRAM wrappers" if design.kind[name] == "macro" else unit_of(name))
                      for name in netlist.instances if design.kind[name] in ("register", "macro")}
    reached = design.endpoint_units(register_units)

    # groups, units and banks; a cell that reaches several units is split equally
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(float))
    banks = defaultdict(lambda: [0, 0.0])
    split = dangling = 0
    for name, cell, internal, switching, leakage, combined in rows:
        group = group_of(name, cell)
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += combined
        if name in register_units:
            units[register_units[name]][group] += combined
            if group == "registers":
                bank = banks[fold(name)]
                bank[0] += 1
                bank[1] += combined
            continue
        targets = sorted(reached.get(name, ()))
        if group == "clock tree" and len(targets) > 1:
            targets = [SHARED]
        if not targets:
            targets = [REST]
            dangling += group in ("combinational logic", "clock tree")
        split += len(targets) > 1
        for target in targets:
            units[target][group] += combined / len(targets)

    return {
        "total": total, "reported": reported, "groups": groups, "units": units, "banks": banks,
        "notes": notes, "split": split, "dangling": dangling, "instances": len(rows),
    }


def table(caption, header, lines):
    out = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for line in [header] + lines:
        out.append(f"   * - {line[0]}")
        out.extend(f"     - {field}" for field in line[1:])
    return out + [""]


def milliwatts(value):
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def unit_key(label):
    base = label.split(" ")[0] if label.startswith("lane ") else label
    return (UNIT_ORDER.index(base) if base in UNIT_ORDER else len(UNIT_ORDER), label)


def render(result, folder):
    total = result["total"]
    mw = 1e3
    out = [f".. generated by scripts/power_breakdown.py from {folder}", ""]

    lines = []
    for group in GROUPS:
        count, internal, switching, leakage, combined = result["groups"].get(group, [0, 0, 0, 0, 0])
        lines.append([group, f"{count:,}", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                      milliwatts(combined), f"{100 * combined * mw / total:.1f}"])
    sums = [sum(result["groups"][g][i] for g in result["groups"]) for i in range(5)]
    lines.append(["total", f"{sums[0]:,}", milliwatts(sums[1]), milliwatts(sums[2]), milliwatts(sums[3]),
                  milliwatts(sums[4]), "100.0"])
    out += table("Power by group (mW)", ["group", "instances", "internal", "switching", "leakage", "total",
                                          "share (%)"], lines)
    out += [textwrap.fill(f"Leakage is a column of its own, so internal and switching are dynamic power only. "
                          f"The report gives {result['reported']:.3f} mW, and the instances add up to "
                          f"{total:.3f} mW.", 79), ""]

    lines = []
    shown = ("registers", "combinational logic", "clock tree", "SRAMs")
    for label in sorted(result["units"], key=unit_key):
        entry = result["units"][label]
        combined = sum(entry.values())
        lines.append([label] + [milliwatts(entry.get(group, 0.0)) for group in shown] +
                     [milliwatts(combined), f"{100 * combined * mw / total:.1f}"])
    column_sums = [sum(result["units"][u].get(g, 0.0) for u in result["units"]) for g in shown]
    every = sum(sum(entry.values()) for entry in result["units"].values())
    lines.append(["total"] + [milliwatts(value) for value in column_sums] + [milliwatts(every), "100.0"])
    if abs(every * mw - total) > TOLERANCE_MW:
        raise Broken(f"the units add up to {every * mw:.4f} mW against {total:.4f} mW")
    out += table("Power by unit (mW, leakage included)", ["unit", "registers", "combinational", "clock tree",
                                                          "SRAMs", "total", "share (%)"], lines)
    out += [textwrap.fill(f"{result['split']:,} cells whose cone reaches several units are split equally "
                          f"among them, and {result['dangling']:,} cells that reach no register, SRAM or port "
                          "count to the rest.", 79), ""]

    registers = result["groups"]["registers"][4]
    ranked = sorted(result["banks"].items(), key=lambda item: -item[1][1])[:BANKS_SHOWN]
    lines = [[f"``{name}``", f"{count:,}", milliwatts(combined), f"{100 * combined / registers:.1f}"]
             for name, (count, combined) in ranked]
    out += table(f"Largest register banks (mW, leakage included, {BANKS_SHOWN} of {len(result['banks']):,})",
                 ["bank", "flip-flops", "power", "share of registers (%)"], lines)

    if result["notes"]:
        out += ["Notes on the clock tree:", ""] + [f"- {note}" for note in result["notes"]] + [""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group, unit and register bank")
    parser.add_argument("folder", type=Path, help="sign-off output folder")
    parser.add_argument("--netlist", type=Path, help="routed netlist (default layout/final.v of the folder)")
    parser.add_argument("--out", type=Path, help="reStructuredText file to write (default standard output)")
    arguments = parser.parse_args()
    folder = arguments.folder
    try:
        if not folder.is_dir():
            raise Broken(f"{folder} is not a folder")
        result = breakdown(folder, arguments.netlist or folder / "layout" / "final.v")
        text = render(result, folder.resolve())
    except Broken as problem:
        sys.exit(f"power_breakdown: {problem}")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
        print(f"power_breakdown: {arguments.out}, {result['instances']:,} instances, {result['total']:.3f} mW")
    else:
        print(text)


if __name__ == "__main__":
    main()
