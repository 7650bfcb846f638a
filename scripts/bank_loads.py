#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "power"
VARIABLE = "SIM_BANKS"
BENCH_TOP = "jd_tb"
DUT = "jd_tb.dut"
MIN_BITS = 16
TIMEOUT = 900

GATE_MODEL = ROOT / "tests" / "unit" / "periphery" / "sg13g2_slgcp_1.sv"
KIT = "ihp-sg13g2/libs.ref"
SRAM_MODELS = (
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)
LIBERTY = (
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
)
GATE_CELL = "sg13g2_slgcp_1"
REGISTER_FILE = "g_entry[*].word"
CLOCK_PORTS = ("clk", "ctrl_clk")

BANK_LINE = re.compile(r"^BANK (\S+) (\d+) (\d+) (\d+) (\d+)$")
GATE_LINE = re.compile(r"^GATE (\S+) (\d+) (\d+) (\d+)$")
LANE = re.compile(r"^u_core\.u_solver\.g_lane\[(\d+)\]\.u_lane\.([\w.\[\]*]+)$")
ENTRY = re.compile(r"^(.*)\[(\d+)\]\.(\w+)$")
REFERENCE = re.compile(r"(?<![\w.'$])[A-Za-z_]\w*(?:\[\d+\])*(?:\.[A-Za-z_]\w*(?:\[\d+\])*)*")


class Broken(Exception):
    pass


def kit_files(names):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Broken("PDK_ROOT is not set, so the kit's files can't be found")
    paths = [Path(pdk) / KIT / name for name in names]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise Broken("kit file missing: " + ", ".join(missing))
    return paths


def design_sources(design_file):
    design = json.loads(design_file.read_text())
    files = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in files + bench if not path.is_file()]
    if missing:
        raise Broken("source missing: " + ", ".join(missing))
    return design["top"], files, bench


class Counter:
    def __init__(self, bank, element, width, clock, root, enable):
        self.bank = bank
        self.element = element
        self.width = width
        self.clock = clock
        self.root = root
        self.enable = enable

        # a register of its own in each generate entry is shown as an array
        entry = ENTRY.match(bank) if element is None else None
        self.group = f"{entry.group(1)}[*].{entry.group(3)}" if entry else bank
        self.entry = int(entry.group(2)) if entry else element

    @property
    def name(self):
        return self.bank if self.element is None else f"{self.bank}[{self.element}]"


def elaborate(top, files, build):
    netlist = build / "registers.json"
    script = "; ".join([
        "read_liberty -lib " + " ".join(str(path) for path in kit_files(LIBERTY)),
        "read_slang " + " ".join(str(path) for path in files) + f" --top {top}",
        "proc",
        f"write_json {netlist}",
    ])
    log = build / "registers.log"
    with log.open("w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Broken(f"elaboration for the register list failed (exit {status}), see {log}")
    modules = json.loads(netlist.read_text())["modules"]
    if top not in modules:
        raise Broken(f"{netlist} holds no module {top}")
    return modules[top]


def read_rules(path):
    rules = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise Broken(f"{path}:{number}: expected a pattern and an enable separated by a tab")
        rules.append((re.compile(fields[0]), fields[1], number))
    return rules


# a signal that an enable names must be a net of the elaborated RTL; a trailing
# select or struct member is taken off first and is not checked itself
def unknown_signal(expression, names):
    for found in REFERENCE.finditer(expression):
        path = found.group(0)
        if not path.startswith(DUT + "."):
            return path
        path = path[len(DUT) + 1:]
        while path not in names:
            shorter = re.sub(r"(\[\d+\]|\.\w+)$", "", path)
            if shorter == path or "." not in shorter:
                return found.group(0)
            path = shorter
    return None


# registers of the elaborated RTL by name and clock, and the clock gates
def registers(module, rules, minimum):
    names = module["netnames"]
    aliases = defaultdict(list)
    for name, net in names.items():
        if "hdlname" not in net.get("attributes", {}):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                aliases[bit].append(name)

    port_bits = {}
    for port in CLOCK_PORTS:
        if port not in module["ports"]:
            raise Broken(f"the top has no port {port}")
        port_bits[module["ports"][port]["bits"][0]] = port
    gated = {}
    gates = []
    gate_outputs = {}
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            gated[cell["connections"]["GCLK"][0]] = cell["connections"]["CLK"][0]
            gate_outputs[cell["connections"]["GCLK"][0]] = name
            gates.append(name)
        elif cell["type"] in ("$buf", "$pos"):
            for source, target in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                gated[target] = source

    def root(bit):
        seen = set()
        while bit not in port_bits:
            if bit in seen or bit not in gated:
                raise Broken(f"clock net {aliases.get(bit, ['?'])[0]} reaches neither clock port")
            seen.add(bit)
            bit = gated[bit]
        return port_bits[bit]

    def nearest_gate(bit):
        root(bit)
        while bit not in port_bits:
            if bit in gate_outputs:
                return gate_outputs[bit]
            bit = gated[bit]
        return None

    def scope_of(name):
        return " ".join(names[name]["attributes"]["hdlname"].split()[:-1]) if name in names else None

    def hdlname(bank):
        source = names[bank] if bank in names else module["memories"][bank]
        return source["attributes"]["hdlname"].split()

    def clock_name(bit, bank):
        scalar = [name for name in aliases.get(bit, []) if len(names[name]["bits"]) == 1]
        if not scalar:
            raise Broken(f"the clock of {bank} has no name")
        here = [name for name in scalar if scope_of(name) == " ".join(hdlname(bank)[:-1])]
        return f"{DUT}.{min(here or scalar, key=len)}"

    banks = defaultdict(dict)
    local = set()
    named = sorted((name for name in names if "hdlname" in names[name].get("attributes", {})), key=len, reverse=True)
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$") or "dff" not in kind:
            continue
        if not cell_name.startswith("$driver$"):
            raise Broken(f"register cell {cell_name} carries no RTL name")
        target = cell_name[len("$driver$"):]
        if ".$" in target:
            local.add(target.split("[")[0])
            continue
        bank = next((name for name in named if target == name or target.startswith((name + "[", name + "."))), None)
        if bank is None:
            raise Broken(f"register {target} matches no signal")
        rest = target[len(bank):]
        index = re.match(r"\[(\d+)\]", rest)
        element = int(index.group(1)) if index else None
        clock = cell["connections"]["CLK"][0]
        if banks[bank].setdefault(element, clock) != clock:
            raise Broken(f"register {target} has parts on two clocks")

    # arrays that elaboration keeps as memories, one counter an entry
    widths = {bank: len(names[bank]["bits"]) for bank in banks}
    for name, memory in module.get("memories", {}).items():
        ports = [cell for cell in module["cells"].values() if cell["type"].startswith("$memwr")
                 and cell["parameters"].get("MEMID", "").lstrip("\\") == name]
        if not ports:
            raise Broken(f"memory {name} has no write port")
        clocks = {cell["connections"]["CLK"][0] for cell in ports}
        if len(clocks) != 1:
            raise Broken(f"memory {name} is written on {len(clocks)} clocks")
        clock = clocks.pop()
        start = memory.get("start_offset", 0)
        banks[name] = {start + entry: clock for entry in range(memory["size"])}
        widths[name] = memory["width"] * memory["size"]

    counters = []
    used = set()
    for bank in sorted(banks):
        if widths[bank] < minimum:
            continue
        hdl = hdlname(bank)
        scope = f"{DUT}." + ".".join(hdl[:-1]) if len(hdl) > 1 else DUT
        elements = [element for element in banks[bank] if element is not None]
        if bank in module.get("memories", {}):
            width = module["memories"][bank]["width"]
        elif elements and widths[bank] % len(elements) == 0:
            width = widths[bank] // len(elements)
        else:
            width = widths[bank]
        for element, clock in sorted(banks[bank].items(), key=lambda item: -1 if item[0] is None else item[0]):
            label = bank if element is None else f"{bank}[{element}]"
            enable = None
            for pattern, template, number in rules:
                if pattern.fullmatch(label):
                    if enable is not None:
                        raise Broken(f"{label} matches two enables")
                    enable = template.format(scope=scope, index=element, half=(element or 0) // 2)
                    missing = unknown_signal(enable, names)
                    if missing:
                        raise Broken(f"enable line {number} of the table names {missing}, which the RTL lacks")
                    used.add(number)
            gate = nearest_gate(clock)
            if enable is None and gate is not None:
                raise Broken(f"{label} is clocked through {gate}, but no enable line of the table matches it")
            counters.append(Counter(bank, element, width, clock_name(clock, bank), root(clock), enable))
    unused = [number for _, _, number in rules if number not in used]
    if unused:
        raise Broken(f"enable line {unused[0]} of the table matches no register")
    return counters, sorted(local), sorted(gates)


def monitor(counters, gates, path):
    lines = ["// written by scripts/bank_loads.py", "", "module jd_bank_monitor;", "", "  logic [31:0] tick = 0;", "",
             "  always @(posedge jd_tb.clk) tick <= tick + 1;", ""]

    def counter(index, width, name, clock, value, enable):
        lines.append(f'  jd_bank_counter #(.WIDTH({width}), .NAME("{name}")) counter_{index} '
                     f"(.clk({clock}), .value({value}), .enable({enable}));")

    counter(0, 32, "reference.constant", "jd_tb.clk", "32'd0", "1'b0")
    counter(1, 32, "reference.ctrl_constant", "jd_tb.ctrl_clk", "32'd0", "1'b0")
    counter(2, 32, "reference.tick", "jd_tb.clk", "tick", "1'b1")
    for index, item in enumerate(counters, start=3):
        counter(index, item.width, item.name, item.clock, f"{DUT}.{item.name}", item.enable or "1'b0")
    for index, gate in enumerate(gates):
        cell = f"{DUT}.{gate}"
        lines.append(f'  jd_gate_counter #(.NAME("{gate}")) gate_{index} (.clk({cell}.CLK), .enable({cell}.GATE), '
                     f".scan_en({cell}.SCE), .gclk({cell}.GCLK));")
    lines += ["", "endmodule", "", f"bind {BENCH_TOP} jd_bank_monitor bank_monitor ();", ""]
    path.write_text("\n".join(lines))


def simulate(template, build, files, plusargs):
    listing = build / "files.f"
    listing.write_text("\n".join(str(path) for path in files) + "\n")
    command = shlex.split(template.format(files=listing, top=BENCH_TOP)) + plusargs
    log = build / "run.log"
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   process_group=0)
    except OSError as error:
        raise Broken(f"the simulator did not start: {error}") from None
    try:
        text, _ = process.communicate(timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text, _ = process.communicate()
        log.write_text(" ".join(shlex.quote(word) for word in command) + "\n" + text)
        raise Broken(f"time-out after {TIMEOUT} s, see {log}") from None
    log.write_text(" ".join(shlex.quote(word) for word in command) + "\n" + text)
    if process.returncode != 0:
        raise Broken(f"the simulation ended with exit {process.returncode}, see {log}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Broken(f"the bench did not pass, see {log}")
    return text


def collect(text, counters, gates):
    banks, pulses = {}, {}
    for line in text.splitlines():
        if line.startswith("BANK"):
            found = BANK_LINE.match(line)
            if not found or found.group(1) in banks:
                raise Broken(f"unreadable or repeated line: {line}")
            banks[found.group(1)] = tuple(int(value) for value in found.groups()[1:])
        elif line.startswith("GATE"):
            found = GATE_LINE.match(line)
            if not found or found.group(1) in pulses:
                raise Broken(f"unreadable or repeated line: {line}")
            pulses[found.group(1)] = tuple(int(value) for value in found.groups()[1:])
    expected = {"reference.constant", "reference.ctrl_constant", "reference.tick"} | {item.name for item in counters}
    missing = sorted(expected - set(banks)) + sorted(set(gates) - set(pulses))
    if missing:
        raise Broken(f"{len(missing)} counters reported nothing, such as {missing[0]}")
    extra = sorted(set(banks) - expected) + sorted(set(pulses) - set(gates))
    if extra:
        raise Broken(f"a counter that was not asked for reported: {extra[0]}")

    # the references show that a still value counts no change and a moving one counts every edge
    _, edges, changes, _ = banks["reference.constant"]
    if edges == 0 or changes != 0:
        raise Broken(f"the constant reference saw {changes} changes in {edges} edges")
    _, ctrl_edges, ctrl_changes, _ = banks["reference.ctrl_constant"]
    if ctrl_edges == 0 or ctrl_changes != 0:
        raise Broken(f"the control clock reference saw {ctrl_changes} changes in {ctrl_edges} edges")
    _, tick_edges, tick_changes, tick_enabled = banks["reference.tick"]
    if tick_edges != edges or tick_changes != edges - 1 or tick_enabled != edges:
        raise Broken(f"the counting reference changed {tick_changes} times in {tick_edges} edges, not {edges - 1}")
    for item in counters:
        _, bank_edges, bank_changes, bank_enabled = banks[item.name]
        if bank_changes >= max(bank_edges, 1):
            raise Broken(f"{item.name} changed at {bank_changes} of {bank_edges} edges")
        if item.enable is not None and bank_changes > bank_enabled:
            raise Broken(f"{item.name} changed {bank_changes} times with its enable high {bank_enabled} times")
    for gate, (gate_edges, _, gated) in pulses.items():
        if gated > gate_edges:
            raise Broken(f"{gate} passed {gated} edges of {gate_edges}")
    return banks, pulses, {"clk": edges, "ctrl_clk": ctrl_edges}


def percent(count, base):
    return f"{100.0 * count / base:.2f}"


def table(caption, header, lines):
    out = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for line in [header] + lines:
        out.append(f"   * - {line[0]}")
        out.extend(f"     - {field}" for field in line[1:])
    return out + [""]


def render(counters, local, gates, banks, pulses, cycles, source):
    out = [f".. generated by scripts/bank_loads.py from {source}", ""]
    out += [textwrap.fill(
        f"The run has {cycles['clk']:,} edges of ``clk`` and {cycles['ctrl_clk']:,} of ``ctrl_clk``. A bank "
        "counts as changed at an edge of its own clock when its value differs from the one at the edge before, "
        "a lower bound on its loads. Enable high counts the edges at which the named enable is high, its loads. "
        "A bank behind a clock gate is counted at the edges of its gated clock, so its clocked edges are its "
        "loads. Each measure is given as a share of the cycles of the "
        "bank's root clock, and for an array or a generate loop as the mean over its entries.", 79), "",
        textwrap.fill(
        f"{len(local)} variables declared inside clocked blocks are left out. Elaboration keeps a register for "
        "each, but every one is written before it is read in its block, so none holds a value from one cycle to "
        "the next.", 79), ""]

    # clock gates, then lane registers by lane, then the rest
    lines = []
    for gate in gates:
        edges, enabled, gated = pulses[gate]
        lines.append([f"``{gate}``", f"{edges:,}", percent(enabled, cycles["clk"]), percent(gated, cycles["clk"])])
    out += table("Clock gates (% of clk cycles)", ["gate", "input clock edges", "enable high", "gated clock edges"],
                 lines)

    grouped = defaultdict(list)
    for item in counters:
        grouped[item.group].append(item)

    def shares(items, field):
        base = cycles[items[0].root]
        return sum(banks[item.name][field] for item in items) / len(items) / base * 100.0

    lanes = defaultdict(dict)
    others = []
    for bank, items in grouped.items():
        found = LANE.match(bank)
        if found:
            lanes[found.group(2)][int(found.group(1))] = items
        else:
            others.append(bank)
    count = max((max(entry) + 1 for entry in lanes.values()), default=0)
    lines = []
    for leaf in sorted(lanes):
        entry = lanes[leaf]
        sample = next(iter(entry.values()))
        size = f"{len(sample)} x {sample[0].width}" if sample[0].entry is not None else f"{sample[0].width}"
        lines.append([f"``{leaf}``", size, "changed"] +
                     [f"{shares(entry[lane], 2):.2f}" if lane in entry else "" for lane in range(count)])
        if sample[0].enable is not None:
            lines.append(["", "", "enable high"] +
                         [f"{shares(entry[lane], 3):.2f}" if lane in entry else "" for lane in range(count)])
    out += table("Lane registers (% of clk cycles)", ["register", "bits", "measure"] +
                 [f"lane {lane}" for lane in range(count)], lines)

    lines = []
    for bank in sorted(others):
        items = grouped[bank]
        size = f"{len(items)} x {items[0].width}" if items[0].entry is not None else f"{items[0].width}"
        enable = f"{shares(items, 3):.2f}" if items[0].enable is not None else ""
        lines.append([f"``{bank}``", size, items[0].root, f"{shares(items, 1):.2f}", f"{shares(items, 2):.2f}",
                      enable])
    out += table("Other registers (% of the root clock's cycles)",
                 ["register", "bits", "root clock", "clocked", "changed", "enable high"], lines)

    files = [lanes[REGISTER_FILE][lane] for lane in range(count) if lane in lanes.get(REGISTER_FILE, {})]
    if files and files[0][0].enable is not None:
        entries = sorted({item.entry for items in files for item in items})
        by = [{item.entry: banks[item.name][3] for item in items} for items in files]
        lines = [[str(entry)] + [f"{writes.get(entry, 0):,}" for writes in by] for entry in entries]
        lines.append(["total"] + [f"{sum(writes.values()):,}" for writes in by])
        out += table("Writes to each entry of the lane register file", ["entry"] +
                     [f"lane {lane}" for lane in range(len(files))], lines)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="how often each register bank loads in a bench run")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "bank_loads")
    parser.add_argument("--out", type=Path, help="reStructuredText file (default bank_loads.rst in the build folder)")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--harness", type=Path, default=HARNESS,
                        help="folder of bank_counter.sv and enables.tsv (default tests/power)")
    parser.add_argument("--keep-monitor", action="store_true",
                        help="run the monitor already in the build folder instead of writing it anew")
    arguments = parser.parse_args()
    template = os.environ.get(VARIABLE)
    build = arguments.build
    try:
        if not template:
            raise Broken(f"{VARIABLE} is not set (the simulator command, from tools/tools.mk)")
        build.mkdir(parents=True, exist_ok=True)
        top, files, bench = design_sources(arguments.design)
        module = elaborate(top, files, build)
        counters, local, gates = registers(module, read_rules(arguments.harness / "enables.tsv"), MIN_BITS)
        watch = build / "bank_monitor.sv"
        if not arguments.keep_monitor:
            monitor(counters, gates, watch)
        elif not watch.is_file():
            raise Broken(f"{watch} is missing")
        sources = kit_files(SRAM_MODELS) + [GATE_MODEL] + files + bench + [arguments.harness / "bank_counter.sv", watch]
        text = simulate(template, build, sources, [f"+test={arguments.test}"])
        banks, pulses, cycles = collect(text, counters, gates)
        with (build / "counts.tsv").open("w") as handle:
            handle.write("counter\twidth\tedges\tchanges\tenabled\n")
            for name, values in sorted(banks.items()):
                handle.write("\t".join([name] + [str(value) for value in values]) + "\n")
        rst = render(counters, local, gates, banks, pulses, cycles, f"the bench run +test={arguments.test} on the RTL of {arguments.design.name}")
    except (Broken, OSError, ValueError, KeyError) as problem:
        sys.exit(f"bank_loads: {problem}")
    out = arguments.out or build / "bank_loads.rst"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(rst)
    print(f"bank_loads: {len(counters)} counters on {len({item.bank for item in counters})} banks, "
          f"{cycles['clk']:,} clk cycles, {out}")


if __name__ == "__main__":
    main()
