#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import Netlist, TraceError  # noqa: E402

PREFIX = "eco1_"
WIDTH = 4096
MASK = (1 << WIDTH) - 1

# draws of the leaves: the share of ones in each round
ROUNDS = (0.5, 0.5, 0.125, 0.875, 0.03, 0.97)


class ConeError(Exception):
    pass


# pin directions, clock and reset pins, and functions of the library cells

class Library:
    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.functions = {}
        self.clock_pins = defaultdict(set)
        self.reset_pins = defaultdict(set)
        self.sequential = set()
        for path in paths:
            self.read(Path(path))
        if not self.outputs:
            raise ConeError("no cell with an output pin in the Liberty files")
        self.compiled = {}

    def read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in path.read_text().splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and cell is None:
                cell, cell_depth = match.group(1), depth
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)(\[\d+\])?"?\s*\)', text)
            if match and cell is not None and pin is None:
                pin, pin_depth = match.group(2), depth
            if cell is not None:
                if re.match(r"(ff|latch|statetable)\s*\(", text) or "clock_gating_integrated_cell" in text:
                    self.sequential.add(cell)
                match = re.match(r'(clear|preset)\s*:\s*"([^"]*)"', text)
                if match:
                    self.reset_pins[cell].update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    (self.outputs if match.group(1) == "output" else self.inputs)[cell].add(pin)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    self.functions[(cell, pin)] = match.group(1).strip()
                if re.match(r"clock\s*:\s*true", text):
                    self.clock_pins[cell].add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.outputs[master]

    def is_sequential(self, master):
        return master in self.sequential or master.startswith("RM_")

    def is_buffer(self, master):
        outputs = self.outputs[master]
        if len(outputs) != 1 or len(self.inputs[master]) != 1:
            return False
        return self.functions.get((master, next(iter(outputs)))) == next(iter(self.inputs[master]))

    def known(self, master):
        return master in self.outputs

    # the function of an output as a Python expression on whole words
    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            function = self.functions.get(key)
            if function is None:
                raise ConeError(f"{master}/{pin} has no function in the Liberty files")
            names = sorted(self.inputs[master])
            unknown = set(re.findall(r"[A-Za-z_]\w*", function)) - set(names)
            if unknown:
                raise ConeError(f"{master}/{pin}: the function {function!r} names {', '.join(sorted(unknown))}")
            if re.search(r"[^\w\s()!*+^&|]", function):
                raise ConeError(f"{master}/{pin}: the function {function!r} is not read")
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b1\b", "MASK", text)
            self.compiled[key] = (names, eval(f"lambda {', '.join(names) or 'unused=0'}: ({text}) & MASK", {"MASK": MASK}))
        return self.compiled[key]


def family(master):
    return re.sub(r"_\d+$", "", master)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# a flat netlist as drivers and loads of single-bit nets

class Design:
    def __init__(self, path, library, pin_only=()):
        try:
            netlist = Netlist(path)
        except TraceError as problem:
            raise ConeError(str(problem))
        self.path = path
        self.library = library
        self.port_order = list(netlist.ports)
        self.port_directions = dict(netlist.ports)
        self.port_widths = {name: netlist.widths.get(name) for name in netlist.ports}
        alias = {}
        for left, right in netlist.assigns:
            alias[plain(left)] = plain(right)

        def resolve(net):
            net = plain(net)
            seen = set()
            while net in alias:
                if net in seen:
                    raise ConeError(f"{path}: assignments loop through {net}")
                seen.add(net)
                net = alias[net]
            return net

        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = {}
        for name, direction in netlist.ports.items():
            bounds = netlist.widths.get(name)
            bits = [name] if bounds is None else [f"{name}[{index}]" for index in range(min(bounds), max(bounds) + 1)]
            for bit in bits:
                if direction == "input":
                    self.inputs.add(bit)
                    self.driver[bit] = ("port", bit)
                elif direction == "output":
                    self.outputs[bit] = resolve(bit)
                else:
                    raise ConeError(f"{path}: inout port {bit} is not handled")
        unknown = set()
        for instance in netlist.instances:
            name = plain(instance.name)
            if not library.known(instance.master) and instance.master not in pin_only:
                unknown.add(instance.master)
                continue
            pins = {}
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    pins[pin_bit] = resolve(bit)
            self.cells[name] = (instance.master, pins)
            for pin_bit, net in pins.items():
                if library.is_output(instance.master, pin_bit):
                    if net in self.driver:
                        raise ConeError(f"{path}: {net} has several drivers, such as {name}/{pin_bit}")
                    self.driver[net] = (name, pin_bit)
                else:
                    self.loads[net].append((name, pin_bit))
        if unknown:
            raise ConeError(f"{path}: masters without a Liberty view: {', '.join(sorted(unknown)[:5])}")
        self.hashes = {}
        self.values = {}
        self.supports = {}

    def sequential(self):
        return [name for name, (master, _) in self.cells.items() if self.library.is_sequential(master)]

    def input_pins(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.library.is_output(master, pin)}

    def leaf(self, net):
        if net.startswith("1'b"):
            return "C:" + net[3:]
        if net not in self.driver:
            return "U:" + net
        name, pin = self.driver[net]
        if name == "port":
            return "P:" + pin
        if self.library.is_sequential(self.cells[name][0]):
            return f"S:{name}/{pin}"
        return None

    # nets behind a net that are not known yet, each after those it reads
    def walk(self, net, known):
        order = []
        done = set()
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in done or current in known:
                continue
            if expanded or self.leaf(current) is not None:
                visiting.discard(current)
                done.add(current)
                order.append(current)
                continue
            if current in visiting:
                raise ConeError(f"{self.path}: a combinational loop through {current}")
            visiting.add(current)
            stack.append((current, True))
            name, _ = self.driver[current]
            for source in self.input_pins(name).values():
                if source not in done and source not in known:
                    stack.append((source, False))
        return order

    # a structural hash of the logic behind a net, with registers, macros and
    # ports as named leaves and buffers passed through
    def net_hash(self, net):
        if net not in self.hashes:
            for current in self.walk(net, self.hashes):
                leaf = self.leaf(current)
                if leaf is not None:
                    self.hashes[current] = leaf
                    continue
                name, pin = self.driver[current]
                master = self.cells[name][0]
                inputs = self.input_pins(name)
                if self.library.is_buffer(master):
                    self.hashes[current] = self.hashes[next(iter(inputs.values()))]
                    continue
                text = f"{family(master)}/{pin}(" + ",".join(f"{key}={self.hashes[inputs[key]]}" for key in sorted(inputs)) + ")"
                self.hashes[current] = "G:" + hashlib.sha1(text.encode()).hexdigest()[:24]
        return self.hashes[net]

    # values of a net over every round of drawn leaves, the same leaves by
    # name in both netlists, and a filter of the leaves that it reads
    def net_value(self, net):
        if net not in self.values:
            for current in self.walk(net, self.values):
                leaf = self.leaf(current)
                if leaf is not None:
                    self.values[current] = leaf_values(leaf)
                    self.supports[current] = leaf_support(leaf)
                    continue
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                names, function = self.library.evaluator(master, pin)
                self.values[current] = tuple(
                    function(*(self.values[pins[input_pin]][index] for input_pin in names))
                    for index in range(len(ROUNDS)))
                support = 0
                for input_pin in names:
                    support |= self.supports[pins[input_pin]]
                self.supports[current] = support
        return self.values[net]

    def net_support(self, net):
        self.net_value(net)
        return self.supports[net]

    # every register, clock gate and macro input, and every output port
    def endpoints(self):
        found = {}
        for name in self.sequential():
            master, _ = self.cells[name]
            found[(name, "cell")] = family(master)
            for pin, net in self.input_pins(name).items():
                found[(name, pin)] = net
        for port, net in self.outputs.items():
            found[("port", port)] = net
        return found


def leaf_values(leaf):
    if leaf in ("C:0", "C:1"):
        return (MASK if leaf == "C:1" else 0,) * len(ROUNDS)
    if leaf.startswith("C:") or leaf.startswith("U:"):
        raise ConeError(f"the leaf {leaf} has no value")
    values = []
    for index, share in enumerate(ROUNDS):
        draw = random.Random(f"{leaf}/{index}")
        if share == 0.5:
            values.append(draw.getrandbits(WIDTH))
            continue
        low = share < 0.5
        steps = {0.125: 3, 0.875: 3, 0.03: 5, 0.97: 5}[share]
        word = MASK if low else 0
        for _ in range(steps):
            word = (word & draw.getrandbits(WIDTH)) if low else (word | draw.getrandbits(WIDTH))
        values.append(word)
    return tuple(values)


# leaves as bits of a 1024-bit filter, so that two nets that read other
# leaves are seldom taken for alike
def leaf_support(leaf):
    if leaf.startswith("C:"):
        return 0
    digest = hashlib.sha1(leaf.encode()).digest()
    support = 0
    for index in range(4):
        support |= 1 << (int.from_bytes(digest[2 * index:2 * index + 2], "big") % 1024)
    return support


def tcl_word(text):
    if re.search(r"[{}\\\s\"]", text):
        raise ConeError(f"the name {text!r} cannot be passed to the layout script")
    return "{" + text + "}" if re.search(r"[\[\]$;]", text) else text


def tcl_line(*words):
    parts = []
    for word in words:
        if isinstance(word, (list, tuple)):
            parts.append("{" + " ".join(tcl_word(str(item)) for item in word) + "}")
        else:
            parts.append(tcl_word(str(word)))
    return " ".join(parts)


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else parts[0]


class Patch:
    def __init__(self, base, new, routed, reuse):
        self.base = base
        self.new = new
        self.routed = routed
        self.library = new.library
        self.reuse = reuse
        self.added = []
        self.gone = []
        self.changed = []
        self.restructured = 0
        self.groups = {}
        self.borrowed = []
        self.reconnected = []
        self.leaves = {}
        self.reused = {}
        self.new_cells = {}
        self.aliases = {}
        self.visited = set()

    def find(self):
        base, new, library = self.base, self.new, self.library
        base_ends = base.endpoints()
        new_ends = new.endpoints()
        base_registers = set(base.sequential())
        new_registers = set(new.sequential())
        self.added = sorted(new_registers - base_registers)
        self.gone = sorted(base_registers - new_registers)
        if set(new.port_directions.items()) != set(base.port_directions.items()):
            raise ConeError("the ports differ between the base and the new netlist")
        dropped = sorted(key for key in base_ends if key[0] in new_registers and key not in new_ends)
        if dropped:
            raise ConeError(f"pins disconnected in the new netlist, such as {dropped[0]}")
        missing = sorted(name for name in base_registers if name not in self.routed.cells)
        if missing:
            raise ConeError(f"registers of the base missing from the routed netlist, such as {missing[0]}")

        # a pin changes where its values differ; like structure needs no run
        for key, net in sorted(new_ends.items()):
            if key[0] in self.added or key not in base_ends:
                continue
            if key[1] == "cell":
                if base_ends[key] != net:
                    raise ConeError(f"{key[0]} changes from {base_ends[key]} to {net}, which is not handled")
                continue
            if new.net_hash(net) == base.net_hash(base_ends[key]):
                continue
            self.restructured += 1
            if new.net_value(net) != base.net_value(base_ends[key]):
                self.changed.append(key)
        self.base_ends = base_ends
        self.new_ends = new_ends
        self.base_registers = base_registers

    # old gates that the new cones may use as they stand
    def reusable(self):
        base, library = self.base, self.library
        found = {}
        for net, (name, pin) in base.driver.items():
            if name == "port":
                continue
            master = base.cells[name][0]
            if library.is_sequential(master) or library.is_buffer(master) or not base.input_pins(name):
                continue
            if name not in self.routed.cells or family(self.routed.cells[name][0]) != family(master):
                continue
            if self.routed.cells[name][1].get(pin) is None:
                continue
            found.setdefault(("hash", base.net_hash(net)), (name, pin))
            if self.reuse == "function":
                values = base.net_value(net)
                if any(value not in (0, MASK) for value in values):
                    found.setdefault(("value", values, base.net_support(net)), (name, pin))
        return found

    def cone(self, net, reusable):
        new, library = self.new, self.library
        work = [net]
        while work:
            current = work.pop()
            if current in self.leaves or current in self.visited:
                continue
            self.visited.add(current)
            if current.startswith("1'b") or current not in new.driver:
                raise ConeError(f"{current} in a new cone has no driver")
            name, pin = new.driver[current]
            if name == "port":
                self.leaves[current] = ("port", pin)
                continue
            master = new.cells[name][0]
            if library.is_sequential(master):
                if name not in self.added:
                    self.leaves[current] = ("pin", name, pin)
                continue
            if library.is_buffer(master):
                source = next(iter(new.input_pins(name).values()))
                self.aliases[current] = source
                work.append(source)
                continue
            match = reusable.get(("hash", new.net_hash(current)))
            if match is None and self.reuse == "function":
                match = reusable.get(("value", new.net_value(current), new.net_support(current)))
            if match is not None:
                self.leaves[current] = ("pin", *match)
                self.reused[current] = match
                continue
            self.new_cells[name] = master
            work.extend(new.input_pins(name).values())

    def build(self):
        new, library = self.new, self.library
        reusable = self.reusable()

        # clocks and resets of new registers come from a like register nearby
        for name in self.added:
            master = new.cells[name][0]
            for pin, net in sorted(new.input_pins(name).items()):
                if pin in library.clock_pins[master] or pin in library.reset_pins[master]:
                    hashed = new.net_hash(net)
                    members = sorted(other for other in self.base_registers
                                     if (other, pin) in self.base_ends
                                     and self.base.net_hash(self.base_ends[(other, pin)]) == hashed
                                     and family(self.base.cells[other][0]) == family(master))
                    if members:
                        self.groups.setdefault((pin, hashed), members)
                        self.borrowed.append((name, pin, (pin, hashed)))
                        continue
                    if pin in library.clock_pins[master]:
                        raise ConeError(f"{name}/{pin} has a clock that no register of the base has")
                self.cone(net, reusable)
        for name, pin in self.changed:
            if name == "port":
                net = new.outputs[pin]
            else:
                if pin in library.clock_pins[new.cells[name][0]]:
                    raise ConeError(f"{name}/{pin} changes its clock, which is not handled")
                net = new.cells[name][1][pin]
            self.cone(net, reusable)
            self.reconnected.append((name, pin, net))

        for net, leaf in self.leaves.items():
            if leaf[0] == "pin":
                if leaf[1] not in self.routed.cells or self.routed.cells[leaf[1]][1].get(leaf[2]) is None:
                    raise ConeError(f"the leaf {leaf[1]}/{leaf[2]} is not in the routed netlist")
            elif leaf[1] not in self.routed.inputs:
                raise ConeError(f"the leaf port {leaf[1]} is not an input of the routed netlist")
        # a new register's output keeps its name where the base has no net of it
        taken = set(self.base.driver) | set(self.base.loads) | set(self.routed.driver) | set(self.routed.loads)
        self.added_outputs = {net for net, (name, _) in new.driver.items() if name in self.added and net not in taken}

    # a net behind the new netlist's buffers, which the patch leaves out
    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def net_name(self, net):
        net = self.resolve(net)
        return net if net in self.added_outputs else PREFIX + net

    def is_borrowed(self, name, pin):
        return any(name == flop and pin == flop_pin for flop, flop_pin, _ in self.borrowed)

    # the base's cells that only fed the changed pins
    def dead(self):
        base, library = self.base, self.library
        kept = {leaf[1] for leaf in self.leaves.values() if leaf[0] == "pin"}
        loads = {net: set(items) for net, items in base.loads.items()}
        outputs = set(base.outputs.values())
        work = []
        for name, pin, _ in self.reconnected:
            if name == "port":
                work.append(base.outputs[pin])
                outputs.discard(base.outputs[pin])
                continue
            net = base.cells[name][1][pin]
            loads[net].discard((name, pin))
            work.append(net)
        for name in self.gone:
            for pin, net in base.input_pins(name).items():
                loads[net].discard((name, pin))
                work.append(net)
        dead = set()
        while work:
            net = work.pop()
            if loads.get(net) or net in outputs or net not in base.driver:
                continue
            name, _ = base.driver[net]
            if name == "port" or name in dead or name in kept or library.is_sequential(base.cells[name][0]):
                continue
            master, pins = base.cells[name]
            if any(loads.get(other) or other in outputs for pin, other in pins.items() if library.is_output(master, pin)):
                continue
            dead.add(name)
            for pin, source in base.input_pins(name).items():
                loads[source].discard((name, pin))
                work.append(source)
        return dead

    # records for the layout script
    def records(self):
        lines = []
        names = {}
        for index, (key, members) in enumerate(sorted(self.groups.items())):
            names[key] = f"g{index}"
            lines.append(tcl_line("group", f"g{index}", key[0], members))
        for net, leaf in sorted(self.leaves.items()):
            lines.append(tcl_line("leaf", PREFIX + net, *leaf))
        for name in sorted(self.new_cells):
            master, pins = self.new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                connections += [pin, self.net_name(net)]
            lines.append(tcl_line("cell", PREFIX + name, master, connections))
        for name in self.added:
            master, pins = self.new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if not self.is_borrowed(name, pin):
                    connections += [pin, self.net_name(net)]
            lines.append(tcl_line("flop", name, master, connections))
        for name, pin, key in self.borrowed:
            lines.append(tcl_line("borrow", name, pin, names[key]))
        for name, pin, net in self.reconnected:
            if name == "port":
                lines.append(tcl_line("port", pin, self.net_name(net)))
            else:
                lines.append(tcl_line("endpoint", name, pin, self.net_name(net)))
        for name in self.gone:
            lines.append(tcl_line("remove", name))
        return lines

    # the base netlist with the patch, for a proof against the new netlist
    def patched_netlist(self, dead):
        base, new = self.base, self.new
        cells = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items()
                 if name not in dead and name not in self.gone}
        nets = {}

        def mapped(net):
            net = self.resolve(net)
            if net in self.leaves:
                leaf = self.leaves[net]
                if leaf[0] == "port":
                    return leaf[1]
                return base.cells[leaf[1]][1][leaf[2]]
            return self.net_name(net)

        for name in self.new_cells:
            master, pins = new.cells[name]
            cells[PREFIX + name] = (master, {pin: mapped(net) for pin, net in pins.items()})
        for name in self.added:
            master, pins = new.cells[name]
            connections = {}
            for pin, net in pins.items():
                if self.is_borrowed(name, pin):
                    key = next(key for flop, flop_pin, key in self.borrowed if flop == name and flop_pin == pin)
                    member = self.groups[key][0]
                    connections[pin] = base.cells[member][1][pin]
                else:
                    connections[pin] = mapped(net)
            cells[name] = (master, connections)
        outputs = dict(base.outputs)
        for name, pin, net in self.reconnected:
            if name == "port":
                outputs[pin] = mapped(net)
            else:
                cells[name][1][pin] = mapped(net)
        for master, pins in cells.values():
            for net in pins.values():
                nets[net] = True
        return write_verilog(base, cells, outputs, nets)


def verilog_name(net, base):
    bus = net.split("[")[0]
    if net in base.inputs or net in base.outputs or (bus in base.port_widths and base.port_widths[bus] and net != bus):
        return net
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return "\\" + net + " "


def write_verilog(base, cells, outputs, nets):
    lines = [f"module {Path(base.path).stem}({', '.join(base.port_order)});"]
    for name in base.port_order:
        bounds = base.port_widths[name]
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"  {base.port_directions[name]} {width}{name};")
    ports = set(base.inputs) | set(base.outputs)
    for net in sorted(nets):
        if net not in ports and not net.startswith("1'b"):
            lines.append(f"  wire {verilog_name(net, base)};")
    for port, net in sorted(outputs.items()):
        if net != port:
            lines.append(f"  assign {verilog_name(port, base)} = {verilog_name(net, base)};")
    for name, (master, pins) in sorted(cells.items()):
        connections = []
        buses = defaultdict(dict)
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                connections.append(f".{pin}({verilog_name(net, base)})")
        for bus, bits in sorted(buses.items()):
            parts = [verilog_name(bits[index], base) for index in sorted(bits, reverse=True)]
            connections.append(f".{bus}({{ {', '.join(parts)} }})")
        lines.append(f"  {master} {verilog_name(name, base)} ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="changed registers and their fan-in cones between two synthesized netlists")
    parser.add_argument("--base", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reuse", choices=("function", "structure"), default="function",
                        help="old gates that the cones may use: alike in drawn values, or alike in structure")
    parser.add_argument("--cones", required=True, help="records for the layout script")
    parser.add_argument("--patched", required=True, help="the base netlist with the patch, to prove against the new one")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-cells", type=int, default=5000,
                        help="more new cells than this stop the run, as a sign of restructuring")
    args = parser.parse_args()

    try:
        library = Library(args.liberty)
        base = Design(args.base, library)
        new = Design(args.new, library)
        # diodes have no function and drive nothing
        routed = Design(args.routed, library, pin_only={"sg13g2_antennanp"})
        patch = Patch(base, new, routed, args.reuse)
        patch.find()
        patch.build()
        if len(patch.new_cells) > args.max_cells:
            raise ConeError(f"{len(patch.new_cells)} new cells, more than {args.max_cells}: "
                            "synthesis restructured far more than the change")
        dead = patch.dead()
        records = patch.records()
        patched = patch.patched_netlist(dead)
    except ConeError as problem:
        print(f"eco_cones: {problem}", file=sys.stderr)
        return 1

    Path(args.cones).write_text("\n".join(records) + "\n")
    Path(args.patched).write_text(patched)
    report = summary(patch, dead)
    print("\n".join(report[:4]))
    Path(args.report).write_text("\n".join(report) + "\n")
    return 0


def summary(patch, dead):
    new, base = patch.new, patch.base
    units = Counter(unit_of(name) for name, _, _ in patch.reconnected) + Counter(unit_of(name) for name in patch.added)
    lines = [
        f"eco_cones: {len(patch.added)} new registers, {len(patch.gone)} registers gone, "
        f"{len(patch.changed)} pins whose function changed",
        f"eco_cones: {patch.restructured} pins whose logic synthesis built otherwise, "
        f"{patch.restructured - len(patch.changed)} of them alike in every drawn value",
        f"eco_cones: {len(patch.new_cells)} new cells, {len(patch.leaves)} leaves ({len(patch.reused)} unchanged gates, "
        f"reuse by {patch.reuse}), {len(patch.borrowed)} clock and reset pins from like registers",
        f"eco_cones: {len(dead)} cells of the base netlist fed only the changed pins",
        "",
        f"drawn values: {len(ROUNDS)} rounds of {WIDTH}, shares of ones {', '.join(str(share) for share in ROUNDS)}",
        "changed or new endpoints by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())),
        "new cells by type: " + ", ".join(f"{master} {count}" for master, count in sorted(Counter(patch.new_cells.values()).items())),
        "",
        "new registers:",
    ]
    lines += [f"  {name} ({new.cells[name][0]})" for name in patch.added] or ["  none"]
    lines.append("registers gone:")
    lines += [f"  {name}" for name in patch.gone] or ["  none"]
    lines.append("pins whose function changed:")
    lines += [f"  {name}/{pin}" if name != "port" else f"  output port {pin}" for name, pin in patch.changed] or ["  none"]
    lines.append("clock and reset pins from like registers:")
    names = {key: f"g{index}" for index, key in enumerate(sorted(patch.groups))}
    lines += [f"  {name}/{pin}: group {names[key]} of {len(patch.groups[key])} registers"
              for name, pin, key in patch.borrowed] or ["  none"]
    lines.append("leaves:")
    for net, leaf in sorted(patch.leaves.items()):
        note = " (unchanged gate)" if net in patch.reused else ""
        lines.append(f"  {PREFIX + net} <- {' '.join(leaf)}{note}")
    lines.append("new cells:")
    for name in sorted(patch.new_cells):
        master, pins = new.cells[name]
        lines.append(f"  {PREFIX + name} {master} " + " ".join(
            f"{pin}={patch.net_name(net)}" for pin, net in sorted(pins.items())))
    lines.append("base cells that fed only the changed pins:")
    lines += [f"  {name} {base.cells[name][0]}" for name in sorted(dead)] or ["  none"]
    return lines


if __name__ == "__main__":
    sys.exit(main())
