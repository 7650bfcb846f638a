#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

from capture_states import LIBERTY, Logic, LogicError, read_liberty, search, solve_apart
from scan_flush import CHAINS, CLOCK_GATE, FLIP_FLOP, Netlist, TraceError, Tracer, drop_cells, model_files

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "gate_capture" / "tb_netlist_capture.sv"
BENCH_TOP = "tb_netlist_capture"
SAMPLE = re.compile(r"^SAMPLE (\d+) (\w+) (Q|D|GATE|SCE) ([01xzXZ]*)$", re.M)
LABELS = ("before", "clk", "ctrl_clk")

# each domain is sampled before and after its own capture edge
BEFORE = {"clk": "before", "ctrl_clk": "clk"}
AFTER = {"clk": "clk", "ctrl_clk": "ctrl_clk"}

# inputs as the bench holds them in capture; the other data inputs are 0
CAPTURE_PORTS = {"rst_n": 1, "ctrl_rst_n": 1, "test_mode": 1, "scan_en": 0}
FREE_PORTS = ("clk", "ctrl_clk", "scan_in")

# the register port, most significant first as the bench packs it; idle in
# capture but in the states solved for an ECO's flip-flops
REGISTER_PORT = (("reg_req", 1), ("reg_write", 1), ("reg_addr", 8), ("reg_wdata", 32))
SPARE = "spare_"


def is_spare(instance, used=()):
    name = instance.name.lstrip("\\")
    return name.startswith(SPARE) and name not in used


# instances of an ECO's connection table: instance, pin, net, function
def read_table(path):
    instances = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise TraceError(f"{path}, line {number}: {len(fields)} fields, not 4")
        if fields[0] != "instance":
            instances.add(fields[0])
    if not instances:
        raise TraceError(f"{path} names no instance")
    return instances


def reference(instance, pin):
    name = instance.name + " " if instance.name.startswith("\\") else instance.name
    return f"dut.{name}.{pin}"


class Gate:
    def __init__(self, instance, index):
        self.instance = instance
        self.index = index
        self.parent = None
        self.children = []
        self.registers = []
        self.domain = None
        self.test_pin = None

    def path(self):
        gate = self
        while gate is not None:
            yield gate
            gate = gate.parent

    def below(self):
        found = list(self.registers)
        for child in self.children:
            found.extend(child.below())
        return found


# netlist structure

def trace(netlist, tracer):
    chains = {}
    claimed = {}
    for index in range(CHAINS):
        chains[index] = tracer.chain(index, claimed)

    # inversions between the scan input and each flip-flop
    flips = {}
    for flops, _, _ in chains.values():
        flip = False
        for position, flop in enumerate(flops):
            driver, inverted = tracer.source(tracer.scan_input(flop))
            if position > 0:
                flip ^= driver[2] == "Q_N"
            flips[flop.name] = flip ^ inverted
            flip ^= inverted

    gates = {}
    for instance in netlist.instances:
        if CLOCK_GATE.match(instance.master) and not is_spare(instance):
            gates[instance.name] = Gate(instance, len(gates))
    if not gates:
        raise TraceError("no clock gate in the netlist")

    def gate_of(bit):
        driver, inverted = tracer.source(bit)
        if driver[0] == "cell" and driver[1].name in gates and driver[2] == "GCLK" and not inverted:
            return gates[driver[1].name]
        if driver[0] == "port" and not inverted:
            return None
        raise TraceError(f"clock net {bit} comes from {'the inverse of ' if inverted else ''}{tracer.describe(driver)}")

    for gate in gates.values():
        clock = tracer.single(gate.instance, "CLK")
        gate.parent = gate_of(clock)
        if gate.parent:
            gate.parent.children.append(gate)
        (kind, root), inverted = tracer.source(clock, through_gates=True)
        if kind != "port" or root not in BEFORE or inverted:
            raise TraceError(f"clock of {gate.instance.name} does not come from clk or ctrl_clk")
        gate.domain = root
        driver, inverted = tracer.source(tracer.single(gate.instance, "SCE"))
        gate.test_pin = ("not " if inverted else "") + tracer.describe(driver)

    registers = []
    for flops, _, domain in chains.values():
        for flop in flops:
            gate = gate_of(tracer.single(flop, "CLK"))
            if gate:
                gate.registers.append(len(registers))
            registers.append((flop, domain, gate))
    return chains, flips, gates, registers


# cells on no chain and in no gate tree

def check_strays(netlist, tracer, functions, chains, gates, used=()):
    """spare cells, which may drive only other spares and have tied inputs,
    and any other register outside the chains, which fails the run; the
    spares that an ECO's table wires count as design cells"""
    read = {bit for _, bit in netlist.assigns}
    for name, direction in netlist.ports.items():
        if direction != "input":
            read.update(tracer.expand(name))
    for instance in netlist.instances:
        directions = tracer.models.get(instance.master, ({},))[0]
        for pin, bits in instance.pins.items():
            if directions.get(pin) != "output" and not is_spare(instance, used):
                read.update(bits)

    chained = {flop.name for flops, _, _ in chains.values() for flop in flops}
    spares, problems = [], []
    for instance in netlist.instances:
        sequential = FLIP_FLOP.match(instance.master) or functions.get(instance.master, ({}, False))[1]
        if is_spare(instance, used):
            spares.append(instance)
            directions = tracer.models.get(instance.master, ({},))[0]
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if directions.get(pin) == "output" and bit in read:
                        problems.append(f"spare {instance.name} drives {bit} from pin {pin}")
                    if directions.get(pin) != "output":
                        driver, _ = tracer.source(bit)
                        tied = driver[0] == "constant" or (
                            driver[0] == "cell" and functions.get(driver[1].master, ({}, False))[0]
                            .get(driver[2], ("",))[0] == "const")
                        if not tied:
                            problems.append(f"spare {instance.name} pin {pin} is not tied, it comes from "
                                            f"{tracer.describe(driver)}")
        elif sequential and instance.name not in chained and instance.name not in gates:
            problems.append(f"{instance.master} {instance.name} is on no chain, in no gate tree and not a spare")
    return spares, problems


# inputs in capture

def capture_ports(netlist, tracer):
    values = {}
    for name, direction in netlist.ports.items():
        if direction == "input" and name not in FREE_PORTS:
            for bit in tracer.expand(name):
                values[bit] = CAPTURE_PORTS.get(name, 0)
    return values


# bench set-up

def register_port(netlist, values):
    packed = 0
    for name, width in REGISTER_PORT:
        bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
        if (netlist.widths.get(name, (0, 0))[0] + 1) != width or netlist.ports.get(name) != "input":
            raise TraceError(f"{netlist.top} has no input {name} of {width} bits")
        for bit in bits:
            packed = packed << 1 | values.get(bit, 0)
    return packed


def write_setup(path, chains, flips, gates, registers, states, port_values):
    edges = {domain: max((len(flops) for flops, _, chain_domain in chains.values() if chain_domain == domain), default=0)
             for domain in BEFORE}
    cycles = max(edges.values())

    # the bit shifted in at edge k of a domain ends E - 1 - k places from the input
    places = []
    for chain in range(CHAINS):
        flops, _, domain = chains[chain]
        for position, flop in enumerate(flops):
            places.append((chain, edges[domain] - 1 - position, flips[flop.name]))
    patterns = []
    for bits in states:
        pattern = [0] * CHAINS
        for bit, (chain, place, flip) in zip(bits, places):
            pattern[chain] |= (bit ^ flip) << place
        patterns.append(pattern)
    expected = ["".join(str(bit) for bit in bits) for bits in states]

    width = sum(width for _, width in REGISTER_PORT)
    lines = [
        f"localparam int STATES = {len(states)};",
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int SHIFT_CYCLES = {cycles};",
        f"localparam int CLK_EDGES = {edges['clk']};",
        f"localparam int CTRL_EDGES = {edges['ctrl_clk']};",
        f"localparam int REGISTERS = {len(registers)};",
        f"localparam int GATES = {len(gates)};",
        "localparam logic [SHIFT_CYCLES-1:0] PATTERN [STATES][CHAINS] = '{",
        ",\n".join("  '{" + ",\n    ".join(f"{cycles}'h{pattern:x}" for pattern in state) + "}"
                   for state in patterns),
        "};",
        f"localparam logic [{width - 1}:0] REGISTER_PORT [STATES] = '{{",
        ",\n".join(f"  {width}'h{value:x}" for value in port_values),
        "};",
        "",
        "task automatic sample(output logic [REGISTERS-1:0] q, output logic [REGISTERS-1:0] d,",
        "                      output logic [GATES-1:0] gate, output logic [GATES-1:0] sce);",
    ]
    for index, (flop, _, _) in enumerate(registers):
        lines.append(f"  q[{index}] = {reference(flop, 'Q')};")
        lines.append(f"  d[{index}] = {reference(flop, 'D')};")
    for gate in gates.values():
        lines.append(f"  gate[{gate.index}] = {reference(gate.instance, 'GATE')};")
        lines.append(f"  sce[{gate.index}] = {reference(gate.instance, 'SCE')};")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")
    return expected, edges


def simulate(template, build, files, timeout):
    file_list = build / "files.f"
    file_list.write_text("\n".join(["+define+FUNCTIONAL", f"+incdir+{build}", *files, str(BENCH)]) + "\n")
    command = shlex.split(template.replace("{files}", str(file_list)).replace("{top}", BENCH_TOP))
    try:
        result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=timeout)
        return result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        return output + f"\nsimulation stopped after {timeout} s\n", None
    except OSError as error:
        return f"simulator did not start: {error}\n", None


# judgement

def judge(gates, registers, samples):
    def value(label, kind, index):
        return samples[label][kind][index].lower()

    def gate_value(gate):
        return value(BEFORE[gate.domain], "GATE", gate.index)

    # a register loads when every gate on its clock path is open
    outcomes = []
    for index, (flop, domain, gate) in enumerate(registers):
        before = value(BEFORE[domain], "Q", index)
        data = value(BEFORE[domain], "D", index)
        after = value(AFTER[domain], "Q", index)
        enables = [gate_value(step) for step in gate.path()] if gate else []
        if "0" in enables:
            expected = before
        elif all(enable == "1" for enable in enables):
            expected = data
        else:
            expected = "x"
        known = expected in "01"
        apart = before in "01" and data in "01" and before != data
        outcomes.append({
            "known": known,
            "apart": apart,
            "wrong": known and after != expected,
            "loaded": apart and expected == data and after == data,
            "text": f"Q {before}, D {data}, then Q {after}",
        })

    rows = []
    for gate in gates.values():
        enable = gate_value(gate)
        upstream = [gate_value(step) for step in gate.path()][1:]
        if enable == "0":
            kind, checked = "closed", gate.below()
        elif enable != "1":
            kind, checked = "unknown", []
        elif "0" in upstream:
            kind, checked = "behind a closed gate", gate.registers
        elif any(step != "1" for step in upstream):
            kind, checked = "unknown", []
        else:
            kind, checked = "open", gate.registers
        apart = sum(outcomes[index]["apart"] for index in checked)
        wrong = [index for index in checked if outcomes[index]["wrong"]]
        unknown = sum(not outcomes[index]["known"] for index in checked)
        if wrong:
            verdict = "violation"
        elif kind == "unknown":
            verdict = "enable unknown"
        elif kind == "open" and not gate.registers:
            verdict = "open, gates only"
        elif not apart:
            verdict = "not told apart"
        else:
            verdict = {"closed": "held", "open": "loaded", "behind a closed gate": "held behind a closed gate"}[kind]
        rows.append([gate, enable, kind, checked, apart, wrong, unknown, verdict])

    # a gate that clocks only other gates loads through an open child that loads
    verdicts = {row[0].instance.name: row for row in rows}

    def through_children(row):
        gate = row[0]
        if row[7] != "open, gates only":
            return row[7] == "loaded"
        loaded = [verdicts[child.instance.name] for child in gate.children
                  if through_children(verdicts[child.instance.name])]
        if loaded:
            row[3] = [index for child in loaded for index in child[3]]
            row[4] = sum(child[4] for child in loaded)
            row[7] = "loaded"
        return bool(loaded)

    for row in rows:
        through_children(row)

    ungated = [index for index, (_, _, gate) in enumerate(registers) if gate is None]
    return outcomes, rows, ungated


def main():
    parser = argparse.ArgumentParser(description="capture through the clock gates of a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=str(ROOT / "build" / "gate_capture"))
    parser.add_argument("--seed", type=int, default=1, help="seed of the random states and of the solved states' fill")
    parser.add_argument("--states", type=int, default=32, help="random scan states, loaded ahead of the solved ones")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for the simulation")
    parser.add_argument("--solver-timeout", type=int, default=20, help="seconds allowed for one query to z3")
    parser.add_argument("--eco-table", metavar="TSV",
                        help="connection table of a metal ECO: its spares count as design cells, and each spare "
                             "flip-flop that it wires must be on a chain and seen loading a new value")
    args = parser.parse_args()
    if args.states < 1:
        parser.error("--states must be at least 1")

    started = time.monotonic()
    template = os.environ.get("SIM_NETLIST")
    if not template or "{files}" not in template or "{top}" not in template:
        print("gate capture: SIM_NETLIST must be set to the simulator command with {files} and {top}")
        print("gate capture: failed")
        return 1
    kit_root = os.environ.get("PDK_ROOT")
    if not kit_root:
        print("gate capture: PDK_ROOT is not set, so the cell models cannot be found")
        print("gate capture: failed")
        return 1
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # chains, gates and the registers behind them
    try:
        netlist = Netlist(args.netlist)
        kit = Path(kit_root) / "ihp-sg13g2"
        models, files, dropped = model_files(netlist, kit)
        tracer = Tracer(netlist, models)
        chains, flips, gates, registers = trace(netlist, tracer)
        functions = read_liberty(kit / LIBERTY)
        used = read_table(args.eco_table) if args.eco_table else set()
        names = {instance.name.lstrip("\\"): instance for instance in netlist.instances}
        missing = sorted(used - set(names))
        if missing:
            raise TraceError(f"{args.eco_table} names {len(missing)} instances that the netlist lacks, "
                             f"such as {missing[0]}")
        spares, strays = check_strays(netlist, tracer, functions, chains, gates, used)
    except (OSError, TraceError, LogicError) as error:
        print(f"gate capture: {error}")
        print("gate capture: failed")
        return 1

    flops = [instance for instance in netlist.instances if FLIP_FLOP.match(instance.master)]
    lengths = ", ".join(str(len(chain[0])) for chain in chains.values())
    gated = sum(1 for _, _, gate in registers if gate)
    spare_flops = sum(1 for instance in spares if FLIP_FLOP.match(instance.master))
    spare_gates = sum(1 for instance in spares if CLOCK_GATE.match(instance.master))
    print(f"flip-flops: {len(flops)}, on chains: {len(registers)} (lengths {lengths}), behind a clock gate: {gated}, "
          f"spares: {spare_flops}")
    test_pins = Counter(gate.test_pin for gate in gates.values())
    print(f"clock gates: {len(gates)}, {sum(1 for gate in gates.values() if gate.parent)} behind another gate, "
          f"spares: {spare_gates}; test pins from "
          + ", ".join(f"{source} ({count})" for source, count in test_pins.most_common()))
    print(f"spare cells, by name: {len(spares)}")
    chained = {flop.name: index for index, (flop, _, _) in enumerate(registers)}
    new_flops = sorted((names[name] for name in used if name.startswith(SPARE) and FLIP_FLOP.match(names[name].master)),
                       key=lambda instance: instance.name)
    if args.eco_table:
        print(f"spare cells wired by {args.eco_table}: {sum(name.startswith(SPARE) for name in used)}, "
              f"of which flip-flops {len(new_flops)} ({', '.join(flop.name for flop in new_flops) or 'none'})")
        if not new_flops:
            strays.append(f"{args.eco_table} wires no spare flip-flop")
        for flop in new_flops:
            if flop.name not in chained:
                strays.append(f"flip-flop {flop.name} of the ECO is on no chain")
                continue
            chain, position = next((index, flops.index(flop)) for index, (flops, _, _) in chains.items() if flop in flops)
            gate = registers[chained[flop.name]][2]
            behind = f"behind {gate.instance.name}" if gate else "ungated"
            scan = "scan flip-flop" if tracer.is_scan_flop(flop) else f"behind {tracer.scan_mux(flop)[0].name}"
            print(f"  {flop.name}: chain {chain} position {position}, {scan}, clock {registers[chained[flop.name]][1]} "
                  f"{behind}")
    if strays:
        for problem in strays[:10]:
            print(f"  {problem}")
        if any(problem.startswith("spare ") for problem in strays) and not args.eco_table:
            print("  spares that a metal ECO wires are named by its table (--eco-table)")
        print(f"gate capture: failed, cells outside the chains and gate trees: {len(strays)} "
              f"({time.monotonic() - started:.0f} s)")
        return 1

    # states that open the gates, solved on the netlist's own logic
    solver_start = time.monotonic()
    try:
        logic = Logic(tracer, functions, registers, capture_ports(netlist, tracer))
        solved, misses, notes = search(logic, tracer, list(gates.values()), len(registers), args.seed,
                                       timeout_ms=args.solver_timeout * 1000)
    except (TraceError, LogicError) as error:
        print(f"gate capture: {error}")
        print("gate capture: failed")
        return 1
    generator = random.Random(args.seed)
    states = [[generator.getrandbits(1) for _ in registers] for _ in range(args.states)]
    targets = [[] for _ in states]
    for bits, opened in solved:
        states.append(bits)
        targets.append(opened)
    print(f"scan states: {args.states} random, {len(solved)} solved to open {sum(len(opened) for _, opened in solved)} "
          f"gates ({time.monotonic() - solver_start:.0f} s); gates that no solved state opens: {len(misses)}")
    for name, note in notes.items():
        print(f"  {name}: {note}")

    # a state for each new flip-flop with its clock open and D unlike Q
    new_misses = {}
    port_states = [{} for _ in states]
    origins = {}
    if new_flops:
        solver_start = time.monotonic()
        try:
            free = {bit for name, _ in REGISTER_PORT for bit in tracer.expand(name)}
            held = {bit: value for bit, value in capture_ports(netlist, tracer).items() if bit not in free}
            apart, new_misses = solve_apart(Logic(tracer, functions, registers, held), tracer, registers,
                                            [chained[flop.name] for flop in new_flops], args.seed, free,
                                            timeout_ms=args.solver_timeout * 1000)
        except (TraceError, LogicError) as error:
            print(f"gate capture: {error}")
            print("gate capture: failed")
            return 1
        for bits, index, ports in apart:
            states.append(bits)
            targets.append([])
            port_states.append(ports)
            origins[len(states) - 1] = f"solved for {registers[index][0].name}"
        print(f"scan states solved for the ECO's flip-flops to load a new value: {len(apart)} of {len(new_flops)} "
              f"({time.monotonic() - solver_start:.0f} s)")
        for bits, index, ports in apart:
            active = ", ".join(f"{name}={''.join(str(ports.get(bit, 0)) for bit in reversed(tracer.expand(name)))}"
                               for name, _ in REGISTER_PORT)
            print(f"  {registers[index][0].name}: register port in capture {active}")
        for name, note in new_misses.items():
            print(f"  {name}: {note}")

    simulated = Path(args.netlist).resolve()
    if dropped:
        simulated = build / "netlist_simulated.v"
        drop_cells(netlist, dropped, simulated)
        print(f"cells without a model or pins, left out of the simulation: {len(dropped)}")
    try:
        port_values = [register_port(netlist, ports) for ports in port_states]
    except TraceError as error:
        print(f"gate capture: {error}")
        print("gate capture: failed")
        return 1
    expected, edges = write_setup(build / "gate_capture_setup.svh", chains, flips, gates, registers, states,
                                  port_values)

    # simulate
    simulation_start = time.monotonic()
    output, status = simulate(template, build, files + [str(simulated)], args.timeout)
    simulation_time = time.monotonic() - simulation_start
    log = build / "sim.log"
    log.write_text(output)

    problems = []
    errors = [line.strip() for line in output.splitlines() if re.match(r"\s*(ERROR|Error|error|FATAL|Fatal)\b", line)]
    if status is None:
        problems.append(output.strip().splitlines()[-1])
    elif status != 0:
        problems.append(f"simulator exit {status}")
    if errors:
        problems.append(f"{len(errors)} error lines, the first: {errors[0]}")
    if "CAPTURE DONE" not in output:
        problems.append("the bench did not reach its end")
    samples = [{label: {} for label in LABELS} for _ in states]
    for state, label, kind, bits in SAMPLE.findall(output):
        if int(state) < len(states) and label in LABELS:
            samples[int(state)][label][kind] = bits
    widths = (("Q", len(registers)), ("D", len(registers)), ("GATE", len(gates)), ("SCE", len(gates)))
    short = [(state, label, kind) for state in range(len(states)) for label in LABELS for kind, width in widths
             if len(samples[state][label].get(kind, "")) != width]
    if short:
        state, label, kind = short[0]
        problems.append(f"{len(short)} samples missing or of the wrong width, the first {label} {kind} of state {state}")
    print(f"simulator exit {'none' if status is None else status}, log {log}, "
          f"scan states {len(states)} of {max(edges.values())} shift cycles each, {simulation_time:.0f} s")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        if status not in (0, None) and not errors:
            for line in output.strip().splitlines()[-5:]:
                print(f"  {line[:200]}")
        print(f"gate capture: failed ({time.monotonic() - started:.0f} s)")
        return 1

    # each state: scan load, then capture
    seen = {gate.instance.name: Counter() for gate in gates.values()}
    new_seen = {flop.name: Counter() for flop in new_flops}
    violations = {}
    shut = []
    load_faults = ungated_faults = 0
    table = ["state\tgate\tdomain\tparent\tGATE\tSCE\texpected\tregisters\tD unlike Q\tunknown\twrong\tverdict"]
    for state in range(len(states)):
        loaded = samples[state]["before"]["Q"].lower()
        differ = [index for index in range(len(registers)) if loaded[index] != expected[state][index]]
        load_faults += len(differ)
        for index in differ[:3]:
            print(f"  state {state}: {registers[index][0].name} is {loaded[index]} after the shift, "
                  f"{expected[state][index]} was shifted in")

        outcomes, rows, ungated = judge(gates, registers, samples[state])
        for flop in new_flops:
            outcome = outcomes[chained[flop.name]]
            new_seen[flop.name]["loaded"] += outcome["loaded"]
            new_seen[flop.name]["wrong"] += outcome["wrong"]
            new_seen[flop.name]["unknown"] += not outcome["known"]
        ungated_apart = sum(outcomes[index]["apart"] for index in ungated)
        ungated_wrong = [index for index in ungated if outcomes[index]["wrong"]]
        ungated_faults += len(ungated_wrong)
        for index in ungated_wrong[:3]:
            print(f"  state {state}: ungated {registers[index][0].name}: {outcomes[index]['text']}")

        # the solver's gates must be open in the simulation too
        enables = {row[0].instance.name: row[1] for row in rows}
        for gate in targets[state]:
            closed = [step.instance.name for step in gate.path() if enables[step.instance.name] != "1"]
            if closed:
                shut.append(f"state {state}: {gate.instance.name} was solved open, but the enable of "
                            f"{closed[0]} is {enables[closed[0]]}")

        verdicts = Counter()
        for gate, enable, kind, checked, apart, wrong, unknown, verdict in rows:
            sce = samples[state][BEFORE[gate.domain]]["SCE"][gate.index]
            parent = gate.parent.instance.name if gate.parent else "-"
            table.append(f"{state}\t{gate.instance.name}\t{gate.domain}\t{parent}\t{enable}\t{sce}\t{kind}\t"
                         f"{len(checked)}\t{apart}\t{unknown}\t{len(wrong)}\t{verdict}")
            seen[gate.instance.name][verdict] += 1
            verdicts[verdict] += 1
            if wrong:
                action = "did not load D" if kind == "open" else "changed"
                violations.setdefault(gate.instance.name, []).append(
                    f"state {state}: GATE {enable}, SCE {sce}, {kind}, {len(wrong)} of {len(checked)} registers "
                    f"{action}, such as {registers[wrong[0]][0].name} ({outcomes[wrong[0]]['text']})")
        origin = f"solved for {len(targets[state])} gates" if state >= args.states else "random"
        origin = origins.get(state, origin)
        print(f"state {state} ({origin}): scan load {len(differ)} of {len(registers)} differ; ungated "
              f"{len(ungated_wrong)} of {len(ungated)} did not load D ({ungated_apart} with D unlike Q); gates held "
              f"{verdicts['held']}, loaded {verdicts['loaded']}, held behind a closed gate "
              f"{verdicts['held behind a closed gate']}, open with gates only {verdicts['open, gates only']}, "
              f"not told apart {verdicts['not told apart']}, enable unknown {verdicts['enable unknown']}, "
              f"violations {verdicts['violation']}")
    (build / "gates.tsv").write_text("\n".join(table) + "\n")

    # every gate over all states
    for name, lines in violations.items():
        print(f"  violation {name}: {len(lines)} of {len(states)} states, {lines[0]}")
    held = [name for name, counts in seen.items() if counts["held"]]
    opened = [name for name, counts in seen.items() if counts["loaded"]]
    both = [name for name in held if seen[name]["loaded"]]
    behind = [name for name, counts in seen.items() if counts["held behind a closed gate"]]
    print(f"gates with enable low that held: {len(held)} of {len(gates)} "
          f"({sum(counts['held'] for counts in seen.values())} gate-states)")
    print(f"gates with enable high that loaded: {len(opened)} of {len(gates)} "
          f"({sum(counts['loaded'] for counts in seen.values())} gate-states)")
    print(f"gates seen both holding and loading: {len(both)} of {len(gates)}; held behind a closed gate: {len(behind)}")

    # gates short of either, with the reason
    def counts_of(name):
        return ", ".join(f"{verdict} {count}" for verdict, count in sorted(seen[name].items())) or "no state"

    missed = {}
    for name in seen:
        if name not in held:
            missed.setdefault(name, []).append(f"never seen holding ({counts_of(name)})")
        if name not in opened:
            if name in misses:
                reason = misses[name]
            elif seen[name]["not told apart"]:
                reason = (f"open in {seen[name]['not told apart']} states, but no register of it had a known D "
                          f"unlike Q")
            else:
                reason = f"never seen loading ({counts_of(name)})"
            missed.setdefault(name, []).append(reason)
    print(f"gates not seen both holding and loading: {len(missed)}")
    for name, reasons in missed.items():
        print(f"  missed {name}: {'; '.join(reasons)}")
    for line in shut[:10]:
        print(f"  {line}")
    print(f"violations: gates {len(violations)}, gate-states {sum(len(lines) for lines in violations.values())}")
    unseen = []
    for flop in new_flops:
        counts = new_seen[flop.name]
        print(f"ECO flip-flop {flop.name}: loaded a new value in {counts['loaded']} of {len(states)} states, "
              f"wrong in {counts['wrong']}, unknown in {counts['unknown']}")
        if not counts["loaded"] or counts["wrong"]:
            unseen.append(flop.name)

    failures = []
    if load_faults:
        failures.append(f"{load_faults} flip-flop loads missed by the scan shift")
    if violations:
        failures.append(f"gates with a violation: {len(violations)}")
    if ungated_faults:
        failures.append(f"{ungated_faults} ungated flip-flop captures that did not load D")
    if missed:
        failures.append(f"gates not seen both holding and loading: {len(missed)}")
    if shut:
        failures.append(f"solved gates closed in the simulation: {len(shut)}")
    if unseen:
        failures.append(f"ECO flip-flops not seen loading a new value, or loading a wrong one: {len(unseen)}")
    elapsed = time.monotonic() - started
    if failures:
        print(f"gate capture: failed, {'; '.join(failures)} ({elapsed:.0f} s)")
        return 1
    print(f"gate capture: passed ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
