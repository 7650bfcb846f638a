#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

TOP = "hatchetfish_jd"
CLOCKS = ("clk", "ctrl_clk")
CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0),
    "typ_1p20V_25C": (1.20, 25.0),
    "fast_1p32V_m40C": (1.32, -40.0),
}
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
FREE_LAYER = "TopMetal2"

# ports are read off the tables at this transition on data and clock pins
PORT_TRANSITION_NS = 0.1


class ViewError(Exception):
    pass


class Checks:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, ok, text):
        self.lines.append(("PASSED " if ok else "FAILED ") + text)
        if not ok:
            self.failed += 1

    def note(self, text):
        self.lines.append(text)


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_group(tokens, position, kind, args):
    group = {"kind": kind, "args": args, "attrs": {}, "complex": [], "groups": []}
    while True:
        if position >= len(tokens):
            raise ViewError(f"liberty: group {kind} {args} is not closed")
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            value = tokens[position + 2]
            if tokens[position + 3] != ";":
                raise ViewError(f"liberty: attribute {name} does not end in ';'")
            group["attrs"][name] = value.strip('"')
            position += 4
        elif following == "(":
            end = tokens.index(")", position + 2)
            values = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = liberty_group(tokens, position + 1, name, values)
                group["groups"].append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group["complex"].append((name, values))
        else:
            raise ViewError(f"liberty: cannot read '{name} {following}'")


def read_liberty(path):
    tokens = liberty_tokens(open(path).read())
    if len(tokens) < 5 or tokens[0] != "library" or tokens[1] != "(":
        raise ViewError(f"{path}: no library group")
    end = tokens.index(")")
    library, position = liberty_group(tokens, end + 2, "library", [tokens[2].strip('"')])
    if position != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def table_value(table, templates, point):
    template = templates.get(table["args"][0]) if table["args"] else None
    if table["args"] and table["args"][0] == "scalar":
        return float(table_rows(table)[0][0])
    if template is None:
        raise ViewError(f"liberty: table template {table['args']} is not defined")
    variables = [template["attrs"].get("variable_1"), template["attrs"].get("variable_2")]
    indexes = []
    for number, variable in enumerate(variables, start=1):
        if variable is None:
            continue
        own = [values for name, values in table["complex"] if name == f"index_{number}"]
        source = own[0] if own else [values for name, values in template["complex"] if name == f"index_{number}"][0]
        if variable not in point:
            raise ViewError(f"liberty: no value for table variable {variable}")
        indexes.append((numbers(source[0]), point[variable]))
    rows = table_rows(table)
    if len(indexes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(indexes[0][0], values, indexes[0][1])
    first, second = indexes
    column = [interpolate(second[0], row, second[1]) for row in rows]
    return interpolate(first[0], column, first[1])


def table_rows(table):
    values = [entry for name, entry in table["complex"] if name == "values"]
    if not values:
        raise ViewError("liberty: table without values")
    return [numbers(row) for row in values[0]]


def interpolate(index, values, at):
    if len(index) != len(values):
        raise ViewError("liberty: table and index differ in length")
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < at:
        upper += 1
    lower = upper - 1
    span = index[upper] - index[lower]
    return values[lower] + (values[upper] - values[lower]) * (at - index[lower]) / span


def liberty_cell(path):
    try:
        library = read_liberty(path)
    except (ValueError, IndexError) as error:
        raise ViewError(f"{path}: cannot read the library ({error})")
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != [TOP]:
        raise ViewError(f"{path}: expected one cell {TOP}, found {[c['args'] for c in cells]}")
    pins = {}
    for group in cells[0]["groups"]:
        members = group["groups"] if group["kind"] == "bus" else [group]
        for pin in members:
            if pin["kind"] != "pin":
                continue
            name = pin["args"][0]
            if group["kind"] == "bus" and not name.startswith(group["args"][0] + "["):
                raise ViewError(f"{path}: pin {name} in bus {group['args'][0]}")
            arcs = []
            for timing in pin["groups"]:
                if timing["kind"] != "timing":
                    continue
                arcs.append({
                    "related": timing["attrs"].get("related_pin"),
                    "type": timing["attrs"].get("timing_type", "combinational"),
                    "early": "sdf_cond" in timing["attrs"],
                    "tables": {t["kind"]: t for t in timing["groups"]},
                })
            pins[name] = {
                "direction": pin["attrs"].get("direction"),
                "clock": pin["attrs"].get("clock") == "true",
                "arcs": arcs,
            }
    power = {group["args"][0] for group in cells[0]["groups"] if group["kind"] == "pg_pin"}
    return {"library": library, "templates": templates, "pins": pins, "power": power}


def arc_value(liberty, arc, kinds, point, pick):
    values = [table_value(arc["tables"][kind], liberty["templates"], point) for kind in kinds if kind in arc["tables"]]
    if not values:
        raise ViewError(f"liberty: arc {arc['related']} {arc['type']} has none of {kinds}")
    return pick(values)


# lef

def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    words = text.replace(";", " ; ").split()
    lef = {"size": None, "pins": {}, "obs": {}}
    position = 0
    statement_words = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "ORIGIN",
                       "SYMMETRY", "SITE", "SHAPE"}

    def statement(at):
        end = words.index(";", at)
        return words[at:end], end + 1

    macro = None
    pin = None
    layer = None
    section = None
    while position < len(words):
        word = words[position]
        if word == "UNITS" or (word == "END" and words[position + 1] in ("UNITS", "LIBRARY")):
            position += 1 if word == "UNITS" else 2
            continue
        if word == "MACRO":
            macro = words[position + 1]
            position += 2
        elif word == "SIZE":
            parts, position = statement(position)
            if len(parts) != 4 or parts[2] != "BY":
                raise ViewError(f"{path}: cannot read SIZE {parts}")
            lef["size"] = (float(parts[1]), float(parts[3]))
        elif word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[position + 1]] = pin
            section = "pin"
            position += 2
        elif word == "DIRECTION" and section == "pin":
            parts, position = statement(position)
            pin["direction"] = parts[1]
        elif word == "USE" and section == "pin":
            parts, position = statement(position)
            pin["use"] = parts[1]
        elif word.startswith("ANTENNA") or word in statement_words:
            _, position = statement(position)
        elif word == "PORT":
            section = "port"
            position += 1
        elif word == "OBS":
            section = "obs"
            position += 1
        elif word == "LAYER" and section in ("port", "obs"):
            parts, position = statement(position)
            layer = parts[1]
        elif word == "RECT" and section in ("port", "obs"):
            parts, position = statement(position)
            if len(parts) != 5:
                raise ViewError(f"{path}: cannot read RECT {parts}")
            box = tuple(float(value) for value in parts[1:])
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                lef["obs"].setdefault(layer, []).append(box)
        elif word == "END":
            following = words[position + 1] if position + 1 < len(words) else ""
            if section == "port":
                section = "pin"
                position += 1
            elif section == "obs":
                section = None
                position += 1
            elif section == "pin":
                section = None
                position += 2
            elif following == macro:
                position += 2
            else:
                raise ViewError(f"{path}: unexpected END {following}")
        else:
            raise ViewError(f"{path}: cannot read '{word}' near word {position}")
    if macro != TOP or lef["size"] is None:
        raise ViewError(f"{path}: no MACRO {TOP} with a SIZE")
    return lef


# project sources

def rtl_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+" + TOP + r"\b.*?\)\s*;", text, re.S)
    if not header:
        raise ViewError(f"{path}: no module {TOP}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(0)):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ViewError(f"{path}: no ports in the header of {TOP}")
    return ports


def rst_table(text, title):
    match = re.search(r"^" + re.escape(title) + r"\n[-~=]+\n(.*?)(?=^\S[^\n]*\n[-~=]+\n|\Z)", text, re.S | re.M)
    if not match:
        raise ViewError(f"no section {title}")
    section = match.group(1)
    table = re.search(r"\.\. list-table::.*?\n\n(.*?)(?:\n\n(?!\s)|\Z)", section, re.S)
    if not table:
        raise ViewError(f"no table in section {title}")
    rows = []
    for chunk in re.split(r"^\s*\* - ", table.group(1), flags=re.M)[1:]:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"^\s*-(?: |$)", chunk, flags=re.M)]
        rows.append(cells)
    return rows, section


def floorplan_sides(path):
    rows, section = rst_table(open(path).read(), "Pins")
    sides = []
    for cells in rows[1:]:
        if len(cells) < 2:
            raise ViewError(f"{path}: cannot read the pin row {cells}")
        edge = cells[1]
        if edge not in ("north", "south", "east", "west"):
            raise ViewError(f"{path}: pin row {cells} names no edge")
        for pattern in re.findall(r"``([^`]+)``", cells[0]):
            sides.append((pattern, edge))
    layers = {}
    sentence = re.search(r"Signal pins are on (.*?)\.", section, re.S)
    if not sentence:
        raise ViewError(f"{path}: no sentence on the pin layers")
    text = re.sub(r"\s+", " ", sentence.group(1))
    for layer, edges in re.findall(r"((?:Top)?Metal\d) on the ((?:\w+(?: and )?)+?) edges?", text):
        for edge in re.findall(r"north|south|east|west", edges):
            layers[edge] = layer
    if not sides or not layers:
        raise ViewError(f"{path}: no pin sides or layers")
    return sides, layers


def interface_clocks(path):
    rows, _ = rst_table(open(path).read(), "Ports")
    clocks = {}
    for cells in rows[1:]:
        if len(cells) != 4:
            raise ViewError(f"{path}: cannot read the port row {cells}")
        name = re.sub(r"\[.*\]", "", cells[0].strip("`"))
        clocks[name] = cells[2].strip("`")
    return clocks


def sdc_facts(path):
    text = open(path).read()
    constants = set(re.findall(r"^\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text, re.M))
    derates = {}
    for side, value, kind in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(\w+)", text, re.M):
        derates[(side, kind)] = float(value)
    if ("early", "cell_delay") not in derates or ("late", "cell_delay") not in derates:
        raise ViewError(f"{path}: no early and late cell derates")
    return constants, derates


def first_entry(entries, name, mode, key):
    for entry in entries:
        if mode in entry.get("modes", [mode]) and fnmatch.fnmatchcase(name, entry["name"]) and key in entry:
            return entry
    return None


def read_clock_report(path):
    report = {"mean": {}, "sram": [], "input": [], "output": []}
    for number, line in enumerate(open(path), start=1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "mean" and len(fields) == 5:
                report["mean"][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
            elif fields[0] == "sram" and len(fields) == 5:
                report["sram"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            elif fields[0] in ("input", "output") and len(fields) == 6:
                report[fields[0]].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
            else:
                raise ValueError
        except ValueError:
            raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
    if set(report["mean"]) != set(CLOCKS):
        raise ViewError(f"{path}: mean arrivals for {sorted(report['mean'])}, not {list(CLOCKS)}")
    return report


# checks

def edge_of(box, width, height):
    xmin, ymin, xmax, ymax = box
    touching = [edge for edge, hit in (("west", xmin <= 0.0), ("east", abs(xmax - width) < 1e-3),
                                        ("south", ymin <= 0.0), ("north", abs(ymax - height) < 1e-3)) if hit]
    return touching[0] if len(touching) == 1 else None


def check_lef(checks, lef, ports, sides, layers, outline):
    width, height = lef["size"]
    checks.item(abs(width - outline[0]) < 1e-3 and abs(height - outline[1]) < 1e-3,
                f"outline {width:.2f} x {height:.2f} um, the floorplan fixes {outline[0]:.2f} x {outline[1]:.2f}")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    checks.item(not missing and not extra,
                f"LEF signal pins are the RTL ports: {len(signals)} pins, {len(ports)} ports"
                + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))

    wrong_direction = [name for name, pin in signals.items()
                       if name in ports and (pin["direction"] or "").lower() != ports[name]]
    checks.item(not wrong_direction, f"LEF pin directions as in the RTL, {len(wrong_direction)} differ {wrong_direction[:5]}")

    misplaced = []
    for name, pin in sorted(signals.items()):
        expected = next((edge for pattern, edge in sides if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            misplaced.append(f"{name} has no side in the floorplan")
            continue
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
        for layer, box in pin["shapes"]:
            edge = edge_of(box, width, height)
            if edge != expected:
                misplaced.append(f"{name} on the {edge or 'no'} edge, not {expected}")
            if layer != layers.get(expected):
                misplaced.append(f"{name} on {layer}, not {layers.get(expected)}")
    checks.item(not misplaced, f"signal pins on their floorplan edge and layer: {len(misplaced)} faults")
    for text in misplaced[:20]:
        checks.note(f"    {text}")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(supply)
        shapes = pin["shapes"] if pin else []
        other = sorted({layer for layer, _ in shapes if layer != SUPPLY_LAYER})
        checks.item(pin is not None and pin["use"] == use and shapes and not other,
                    f"{supply} a {use.lower()} pin with {len(shapes)} shapes, all on {SUPPLY_LAYER}"
                    + (f", also on {other}" if other else ""))

    for layer in BLOCKED_LAYERS:
        boxes = lef["obs"].get(layer, [])
        covered = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width - 1e-3 and box[3] >= height - 1e-3 for box in boxes)
        checks.item(covered, f"obstruction over the whole block on {layer}")
    used = {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]} | set(lef["obs"])
    checks.item(FREE_LAYER not in used, f"nothing on {FREE_LAYER}")


def check_liberty(checks, path, liberty, lef, corner, exempt, interface):
    label = os.path.basename(path)
    attrs = liberty["library"]["attrs"]
    voltage, temperature = CORNERS[corner]
    nominal = (float(attrs.get("nom_voltage", "nan")), float(attrs.get("nom_temperature", "nan")))
    checks.item(abs(nominal[0] - voltage) < 1e-6 and abs(nominal[1] - temperature) < 1e-6,
                f"{label}: library at {nominal[0]} V and {nominal[1]} C, the corner {corner}")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    pins = liberty["pins"]
    missing = sorted(set(signals) - set(pins))
    extra = sorted(set(pins) - set(signals))
    checks.item(not missing and not extra,
                f"{label}: Liberty pins are the LEF pins ({len(pins)})"
                + (f", missing {missing[:5]}" if missing else "") + (f", extra {extra[:5]}" if extra else ""))
    wrong = [name for name in pins if name in signals
             and (pins[name]["direction"] or "").upper() != (signals[name]["direction"] or "").upper()]
    checks.item(not wrong, f"{label}: pin directions as in the LEF, {len(wrong)} differ {wrong[:5]}")
    checks.item(liberty["power"] == {"VDD", "VSS"}, f"{label}: supply pins {sorted(liberty['power'])}")

    faults = []
    for clock in CLOCKS:
        pin = pins.get(clock, {"clock": False, "arcs": []})
        types = {arc["type"] for arc in pin["arcs"]}
        if not pin["clock"] or not {"min_clock_tree_path", "max_clock_tree_path"} <= types:
            faults.append(f"{clock} is no clock pin with clock tree arcs")
    for name, pin in sorted(pins.items()):
        if name in CLOCKS:
            continue
        arcs = pin["arcs"]
        if name in exempt:
            if arcs:
                faults.append(f"{name} has {len(arcs)} arcs, but {exempt[name]}")
            continue
        related = {arc["related"] for arc in arcs}
        types = {arc["type"] for arc in arcs}
        domain = interface.get(re.sub(r"\[.*\]", "", name))
        if not arcs:
            faults.append(f"{name} has no arc")
        elif not related <= set(CLOCKS):
            faults.append(f"{name} has arcs from {sorted(related)}")
        elif domain in CLOCKS and related != {domain}:
            faults.append(f"{name} has arcs from {sorted(related)}, the interface gives {domain}")
        elif pin["direction"] == "output" and "rising_edge" not in types:
            faults.append(f"{name} has no clock-to-output arc")
        elif pin["direction"] == "input" and domain in CLOCKS and not {"setup_rising", "hold_rising"} <= types:
            faults.append(f"{name} lacks a setup or a hold arc ({sorted(types)})")
        elif pin["direction"] == "input" and "setup_rising" not in types:
            faults.append(f"{name} has no setup arc")
    checks.item(not faults, f"{label}: port arcs, {len(faults)} faults")
    for text in faults[:20]:
        checks.note(f"    {text}")


def port_timing(liberty, name, pin, load_pf):
    point = {"related_pin_transition": PORT_TRANSITION_NS, "constrained_pin_transition": PORT_TRANSITION_NS,
             "input_net_transition": PORT_TRANSITION_NS, "total_output_net_capacitance": load_pf}
    timing = {}
    for arc in pin["arcs"]:
        if arc["type"] == "setup_rising":
            value = arc_value(liberty, arc, ("rise_constraint", "fall_constraint"), point, max)
            timing["setup"] = max(timing.get("setup", value), value)
        elif arc["type"] == "hold_rising":
            value = arc_value(liberty, arc, ("rise_constraint", "fall_constraint"), point, max)
            timing["hold"] = max(timing.get("hold", value), value)
        elif arc["type"] == "rising_edge" and arc["early"]:
            value = arc_value(liberty, arc, ("cell_rise", "cell_fall"), point, min)
            timing["early"] = min(timing.get("early", value), value)
        elif arc["type"] == "rising_edge":
            value = arc_value(liberty, arc, ("cell_rise", "cell_fall"), point, max)
            timing["late"] = max(timing.get("late", value), value)
    if "late" in timing and "early" not in timing:
        timing["early"] = timing["late"]
    return timing


def check_budgets(checks, label, liberty, mode, limits, clocks_report, derates, interface, rows, periods):
    ports = limits["timing"]["port"]
    clock_entries = limits["timing"]["clock"]
    faults = []
    for name, pin in sorted(liberty["pins"].items()):
        # asynchronous resets are bounded by a maximum delay, not a budget
        if name in CLOCKS or not pin["arcs"] or interface.get(name) == "async":
            continue
        key = "input_ns" if pin["direction"] == "input" else "output_ns"
        entry = first_entry(ports, name, mode, key)
        if entry is None:
            continue
        related = {arc["related"] for arc in pin["arcs"]}
        # a port that the interface gives to both clocks has a budget against each
        if len(related) != 1 and interface.get(re.sub(r"\[.*\]", "", name)) != "both":
            faults.append(f"{name} has arcs from {sorted(related)}")
            continue
        for clock in sorted(related):
            pin_of_clock = dict(pin, arcs=[arc for arc in pin["arcs"] if arc["related"] == clock])
            clock_entry = first_entry(clock_entries, clock, mode, "period_ns")
            if clock_entry is None:
                raise ViewError(f"limits: no period for {clock} in {mode}")
            period = periods.get((clock, mode), clock_entry["period_ns"])
            hold_uncertainty, setup_uncertainty = clock_entry["uncertainty_ns"]
            least, most = entry[key]
            early, late, _ = clocks_report["mean"][clock]
            load = entry.get("load_ff", 0.0) / 1000.0
            timing = port_timing(liberty, name, pin_of_clock, load)
            if pin["direction"] == "input":
                if "setup" not in timing or "hold" not in timing:
                    faults.append(f"{name} lacks a setup or hold arc")
                    continue
                setup_margin = period - setup_uncertainty - most - (timing["setup"] + late)
                hold_margin = early + least - timing["hold"] - hold_uncertainty
                rows.append((label, name, clock, "in", most, timing["setup"] + late, setup_margin, hold_margin))
            else:
                if "late" not in timing:
                    faults.append(f"{name} lacks a clock-to-output arc")
                    continue
                delay = timing["late"] * derates[("late", "cell_delay")] - early
                setup_margin = period - setup_uncertainty - most - delay
                hold_margin = timing["early"] * derates[("early", "cell_delay")] - late + least - hold_uncertainty
                rows.append((label, name, clock, "out", most, delay, setup_margin, hold_margin))
            if setup_margin < 0 or hold_margin < 0:
                faults.append(f"{name} against {clock} misses its budget, setup margin {setup_margin:.3f} ns, hold margin {hold_margin:.3f} ns")
    checks.item(not faults, f"{label}: port timing within the budgets, {len(faults)} faults")
    for text in faults[:20]:
        checks.note(f"    {text}")


def grade_period(checks, config_path, config, limits):
    entry = first_entry(limits["timing"]["clock"], "clk", "func", "period_ns")
    if entry is None:
        raise ViewError("limits: no period for clk in func")
    longest = entry["period_ns"]
    settings = {mode["name"]: mode["vars"]["CORE_PERIOD"] for mode in config.get("mode", [])
                if "CORE_PERIOD" in mode.get("vars", {})}
    if not settings:
        checks.item(True, f"clk period in func {longest} ns from the limits, {config_path} sets no CORE_PERIOD")
        return longest
    faults = []
    values = {}
    for mode, text in sorted(settings.items()):
        try:
            values[mode] = float(text)
        except (TypeError, ValueError):
            faults.append(f"{mode} sets CORE_PERIOD '{text}', not a number")
            continue
        if not 0 < values[mode] <= longest:
            faults.append(f"{mode} sets CORE_PERIOD {text}, outside 0 to the limits' {longest} ns")
    if len(set(values.values())) > 1:
        faults.append(f"the modes disagree on CORE_PERIOD {settings}")
    if "func" not in settings:
        faults.append("the func mode sets no CORE_PERIOD")
    checks.item(not faults, f"clk period in func {settings.get('func')} ns from CORE_PERIOD of {config_path}, "
                            f"the limits allow {longest} ns at most" + "".join(f", {text}" for text in faults))
    if faults:
        raise ViewError(f"{config_path}: no usable CORE_PERIOD")
    return values["func"]


def sdc_statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.split() for line in text.splitlines() if line.strip()]


def check_written_periods(checks, views, period, limits):
    path = os.path.join(views, "sdc", "core_period.sdc")
    statements = sdc_statements(path)
    given = [words[2] for words in statements if words[:2] == ["set", "CORE_PERIOD"] and len(words) == 3]
    checks.item(len(statements) == 1 and len(given) == 1 and float(given[0]) == period,
                f"sdc/core_period.sdc sets CORE_PERIOD {given} alone, the grade's {period} ns")
    for mode in ("func", "shift"):
        entry = first_entry(limits["timing"]["clock"], "clk", mode, "period_ns")
        clock_period = period if mode == "func" else entry["period_ns"]
        for corner in CORNERS:
            name = f"{TOP}_{mode}_{corner}.sdc"
            statements = sdc_statements(os.path.join(views, "sdc", name))
            clocks = [float(words[words.index("-period") + 1]) for words in statements
                      if words[0] == "create_clock" and words[1:3] == ["-name", "clk"]]
            bounds = sorted({float(words[-1]) for words in statements if words[0] == "set_max_delay"})
            checks.item(clocks == [clock_period] and bounds == [period],
                        f"{name}: clk period {clocks}, expected [{clock_period}], "
                        f"maximum delays {bounds}, expected [{period}]")


def check_corner_order(checks, libraries, mode):
    order = [corner for corner in ("fast_1p32V_m40C", "typ_1p20V_25C", "slow_1p08V_125C") if (mode, corner) in libraries]
    if len(order) < 2:
        return
    faults = []
    point_load = 0.015
    for name, pin in libraries[(mode, order[0])]["pins"].items():
        if pin["direction"] != "output" or not pin["arcs"]:
            continue
        values = []
        for corner in order:
            other = libraries[(mode, corner)]
            values.append(port_timing(other, name, other["pins"][name], point_load).get("late"))
        if None in values or any(a >= b for a, b in zip(values, values[1:])):
            shown = ", ".join("none" if value is None else f"{value:.3f}" for value in values)
            faults.append(f"{name} clock-to-output {shown} ns at {', '.join(order)}")
    checks.item(not faults, f"{mode}: every clock-to-output grows from fast to slow, {len(faults)} do not")
    for text in faults[:10]:
        checks.note(f"    {text}")


def clock_summary(report, budget_ports):
    lines = []
    for clock in CLOCKS:
        early, late, count = report["mean"][clock]
        registers = {}
        for direction in ("input", "output"):
            for entry_clock, port, pin, pin_early, pin_late in report[direction]:
                if entry_clock == clock and port in budget_ports:
                    registers[pin] = (pin_early + pin_late) / 2
        srams = [(early_at + late_at) / 2 for entry_clock, _, early_at, late_at in report["sram"] if entry_clock == clock]
        lines.append((clock, (early + late) / 2, count, registers, srams))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rtl", default="rtl/hatchetfish_jd.sv")
    parser.add_argument("--floorplan", default="doc/floorplan.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--limits", default="signoff/hatchetfish_jd.limits.toml")
    parser.add_argument("--config", default="signoff/hatchetfish_jd.toml")
    parser.add_argument("--floorplan-script", default="flow/floorplan.tcl")
    arguments = parser.parse_args()

    checks = Checks()
    try:
        ports = rtl_ports(arguments.rtl)
        sides, layers = floorplan_sides(arguments.floorplan)
        interface = interface_clocks(arguments.interface)
        limits = tomllib.load(open(arguments.limits, "rb"))
        config = tomllib.load(open(arguments.config, "rb"))
        script = open(arguments.floorplan_script).read()
        die = [re.search(r"^set die_" + side + r" ([\d.]+)", script, re.M) for side in ("width", "height")]
        if None in die:
            raise ViewError(f"{arguments.floorplan_script}: no fixed die width and height")
        outline = (float(die[0].group(1)), float(die[1].group(1)))
        period = grade_period(checks, arguments.config, config, limits)
        periods = {("clk", "func"): period}
        unread = {name: "the configuration lists it as an unread input"
                  for entry in config.get("allow", []) if entry.get("what") == "unread_input" for name in entry["names"]}

        lef = read_lef(os.path.join(arguments.views, "lef", f"{TOP}.lef"))
        check_lef(checks, lef, ports, sides, layers, outline)

        libraries = {}
        rows = []
        summaries = []
        for mode in ("func", "shift"):
            constants, derates = sdc_facts(os.path.join("constraints", f"{mode}.sdc"))
            exempt = dict(unread)
            exempt.update({name: f"{mode} holds it by case analysis" for name in constants})
            for corner in CORNERS:
                path = os.path.join(arguments.views, "lib", f"{TOP}_{mode}_{corner}.lib")
                if not os.path.exists(path):
                    raise ViewError(f"{path} is missing")
                liberty = liberty_cell(path)
                libraries[(mode, corner)] = liberty
                check_liberty(checks, path, liberty, lef, corner, exempt, interface)
                report = read_clock_report(os.path.join(arguments.views, "reports", f"clocks_{mode}_{corner}.txt"))
                check_budgets(checks, f"{mode} {corner}", liberty, mode, limits, report, derates, interface, rows, periods)
                if mode == "func":
                    budget_ports = {name for name in ports if first_entry(
                        limits["timing"]["port"], name, mode, "input_ns" if ports[name] == "input" else "output_ns")}
                    summaries.append((mode, corner, clock_summary(report, budget_ports)))
            check_corner_order(checks, libraries, mode)
        check_written_periods(checks, arguments.views, period, limits)
        expected = {os.path.join(arguments.views, "lib", f"{TOP}_{mode}_{corner}.lib") for mode, corner in libraries}
        strays = sorted(set(glob.glob(os.path.join(arguments.views, "lib", "*.lib"))) - expected)
        checks.item(not strays, f"no other Liberty files {strays}")
    except (ViewError, OSError, KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        checks.item(False, f"cannot read the views: {error}")
        rows, summaries = [], []

    with open(arguments.report, "w") as report:
        for line in checks.lines:
            report.write(line + "\n")
        if summaries:
            report.write("\nclock arrivals from the clock pin, midway between early and late (ns)\n")
            report.write(f"{'mode':6} {'corner':16} {'clock':9} {'mean':>7} {'regs':>6} {'port regs':>9} "
                         f"{'port min':>8} {'port max':>8} {'skew':>6} {'sram min':>8} {'sram max':>8}\n")
            for mode, corner, lines in summaries:
                for clock, mean, count, registers, srams in lines:
                    values = list(registers.values())
                    low = min(values) if values else float("nan")
                    high = max(values) if values else float("nan")
                    sram_low = f"{min(srams):8.3f}" if srams else f"{'-':>8}"
                    sram_high = f"{max(srams):8.3f}" if srams else f"{'-':>8}"
                    report.write(f"{mode:6} {corner:16} {clock:9} {mean:7.3f} {count:6d} {len(values):9d} "
                                 f"{low:8.3f} {high:8.3f} {high - low:6.3f} {sram_low} {sram_high}\n")
        if rows:
            report.write("\nport timing against the budgets (ns); 'need' is the setup plus the late mean arrival for\n"
                         "an input, the derated clock-to-output less the early mean arrival for an output\n")
            report.write(f"{'view':22} {'port':16} {'clock':9} {'dir':4} {'budget':>6} {'need':>7} {'setup':>7} {'hold':>7}\n")
            worst = {}
            for label, name, clock, direction, budget, need, setup, hold in rows:
                group = (label, re.sub(r"\[\d+\]", "[*]", name), clock, direction)
                if group not in worst or setup < worst[group][2]:
                    worst[group] = (budget, need, setup, min(hold, worst.get(group, (0, 0, 0, hold))[3]))
                else:
                    worst[group] = worst[group][:3] + (min(hold, worst[group][3]),)
            for (label, name, clock, direction), (budget, need, setup, hold) in worst.items():
                report.write(f"{label:22} {name:16} {clock:9} {direction:4} {budget:6.2f} {need:7.3f} {setup:7.3f} {hold:7.3f}\n")

    summary = []
    for mode in ("func", "shift"):
        for clock in CLOCKS:
            mine = [row for row in rows if row[0].split()[0] == mode and row[2] == clock]
            if not mine:
                continue
            setup = min(mine, key=lambda row: row[6])
            hold = min(mine, key=lambda row: row[7])
            summary.append(f"{mode} {clock}: worst port setup margin {setup[6]:.3f} ns ({setup[1]}, {setup[0].split()[1]}), "
                           f"worst hold margin {hold[7]:.3f} ns ({hold[1]}, {hold[0].split()[1]})")
    with open(arguments.report, "a") as report:
        report.write("\n" + "\n".join(summary) + "\n")

    for line in checks.lines:
        if line.startswith("FAILED"):
            print(line)
    for line in summary:
        print(line)
    verdict = "FAIL" if checks.failed else "PASS"
    passed = sum(line.startswith("PASSED") for line in checks.lines)
    print(f"{verdict} check_views: {passed} passed, {checks.failed} failed, report in {arguments.report}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
