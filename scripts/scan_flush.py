#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_flush" / "tb_scan_flush.sv"
BENCH_TOP = "tb_scan_flush"
CHAINS = 8
CLOCK_PORTS = ("clk", "ctrl_clk")

TOKEN = re.compile(r"""
    \s*(?:
      (?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<symbol>\S)
    )
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "logic", "supply0", "supply1"}

# cells that pass a signal from pin A, or from CLK for the clock gates
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+$")

FLIP_FLOP = re.compile(r"sg13g2_s?df\w*$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
MULTIPLEXER = re.compile(r"sg13g2_mux2_\w+$")
SCAN_ENABLE = "scan_en"


class TraceError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins", "start", "end")

    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


# netlist reading

def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None or kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
            if SIMPLE_NAME.fullmatch(value[1:]):
                value = value[1:]
        tokens.append((kind, value, match.start(kind), match.end(kind)))
    return tokens


def constant_bits(literal):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        width, base, digits = 32, "d", literal
    else:
        width = int(match.group(1) or 32)
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit in "z?" else "x") * step
            else:
                bits += format(int(digit, 16), f"0{step}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = tokenize(self.text)
        self.position = 0
        self.modules = []
        self.ports = {}
        self.widths = {}
        self.assigns = []
        self.instances = []
        self.parse()

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message):
        if self.position < len(self.tokens):
            where = f"line {self.line_of(self.tokens[self.position][2])}"
        else:
            where = "end of file"
        raise TraceError(f"{self.path}, {where}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def take_name(self):
        kind, value = self.tokens[self.position][:2] if self.position < len(self.tokens) else (None, None)
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        self.position += 1
        return value

    def parse(self):
        while self.position < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"unexpected '{self.peek()}' outside a module")
            self.take()
            name = self.take_name()
            self.modules.append(name)
            if len(self.modules) > 1:
                self.fail(f"more than one module ({self.modules[0]}, {name}): the netlist must be flat")
            self.top = name
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    self.take()
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.parse_item()
            self.take("endmodule")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_item(self):
        word = self.peek()
        if word in DECLARATIONS:
            self.take()
            direction = word if word in ("input", "output", "inout") else None
            if self.peek() in ("wire", "reg", "logic"):
                self.take()
            bounds = self.parse_range()
            while True:
                name = self.take_name()
                if bounds:
                    self.widths[name] = bounds
                if direction:
                    self.ports[name] = direction
                if self.peek() == "=":
                    self.fail("declarations with assignments are not read")
                if self.take() == ";":
                    break
        elif word == "assign":
            self.take()
            while True:
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                if len(left) != len(right):
                    self.fail(f"assignment of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
                if self.take() == ";":
                    break
        else:
            self.parse_instance()

    def parse_instance(self):
        start = self.tokens[self.position][2]
        master = self.take_name()
        if self.peek() == "#":
            self.fail(f"parameters on {master} are not read")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                self.fail(f"{master} {name}: only named pin connections are read")
            pin = self.take_name()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        end = self.tokens[self.position][3]
        self.take(";")
        self.instances.append(Instance(master, name, pins, start, end))

    def parse_expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        if kind == "number":
            return constant_bits(self.take())
        name = self.take_name()
        bounds = self.parse_range() if self.peek() == "[" and self.peek(2) == ":" else None
        if self.peek() == "[":
            self.take()
            index = int(self.take())
            self.take("]")
            return [f"{name}[{index}]"]
        if bounds is None:
            bounds = self.widths.get(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


# cell models

def read_models(path):
    text = Path(path).read_text()
    models = {}
    for match in re.finditer(r"^\s*(?:module|primitive)\s+(\w+)(.*?)^\s*end(?:module|primitive)", text, re.S | re.M):
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(2)):
            names = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
            for name in re.split(r"[\s,]+", names.strip()):
                if name and name not in ("wire", "reg", "logic"):
                    directions[name] = declaration.group(1)
        instantiated = set(re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", match.group(2), re.M | re.S))
        models[match.group(1)] = (directions, instantiated, str(path))
    return models


def model_files(netlist, kit):
    cell_dir = kit / "libs.ref" / "sg13g2_stdcell" / "verilog"
    sram_dir = kit / "libs.ref" / "sg13g2_sram" / "verilog"
    cells = read_models(cell_dir / "sg13g2_stdcell.v")
    library = {}
    for path in sorted(sram_dir.glob("*.v")):
        library.update(read_models(path))
    files = [str(cell_dir / "sg13g2_udp.v"), str(cell_dir / "sg13g2_stdcell.v")]
    models = dict(cells)
    dropped = []
    pending = sorted({instance.master for instance in netlist.instances} - set(cells))
    while pending:
        master = pending.pop()
        if master in models:
            continue
        if master in library:
            models[master] = library[master]
            if library[master][2] not in files:
                files.append(library[master][2])
            pending.extend(library[master][1])
            continue
        # a cell without a model is left out only when nothing connects to it,
        # as fill and tap cells are written
        users = [instance for instance in netlist.instances if instance.master == master]
        if any(instance.pins for instance in users):
            raise TraceError(f"no simulation model for cell {master} ({len(users)} instances)")
        dropped.extend(users)
    return models, files, dropped


# chain tracing

class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        self.conflicts = set()
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in self.expand(name):
                    self.drive(bit, ("port", bit))
        for left, right in netlist.assigns:
            self.drive(left, ("alias", right))
        for instance in netlist.instances:
            directions = models[instance.master][0] if instance.master in models else {}
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    raise TraceError(f"{instance.master} {instance.name}: pin {pin} is not on the cell model")
                if directions[pin] == "output":
                    for bit in bits:
                        self.drive(bit, ("cell", instance, pin))
        self.clock_roots = {}
        self.branches = {}
        self.muxes = {}
        self.load_index = None

    def expand(self, name):
        if name not in self.netlist.widths:
            return [name]
        high, low = self.netlist.widths[name]
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    def drive(self, bit, source):
        if bit in self.drivers:
            self.conflicts.add(bit)
        self.drivers[bit] = source

    def source(self, bit, through_gates=False):
        inverted = False
        seen = set()
        while True:
            if bit in seen:
                raise TraceError(f"combinational loop through {bit}")
            seen.add(bit)
            if bit.startswith("1'b"):
                return ("constant", bit), inverted
            if bit in self.conflicts:
                raise TraceError(f"net {bit} has more than one driver")
            driver = self.drivers.get(bit)
            if driver is None:
                raise TraceError(f"net {bit} has no driver")
            if driver[0] == "alias":
                bit = driver[1]
                continue
            if driver[0] == "port":
                return driver, inverted
            instance = driver[1]
            if BUFFER.match(instance.master):
                bit = self.single(instance, "A")
            elif INVERTER.match(instance.master):
                bit = self.single(instance, "A")
                inverted = not inverted
            elif through_gates and CLOCK_GATE.match(instance.master):
                bit = self.single(instance, "CLK")
            else:
                return driver, inverted

    @staticmethod
    def single(instance, pin):
        bits = instance.pins.get(pin) or []
        if len(bits) != 1:
            raise TraceError(f"{instance.master} {instance.name}: pin {pin} is not connected")
        return bits[0]

    def describe(self, driver):
        if driver[0] == "cell":
            return f"pin {driver[2]} of {driver[1].master} {driver[1].name}"
        return f"{driver[0]} {driver[1]}"

    def is_scan_flop(self, instance):
        pins = self.models.get(instance.master, ({},))[0]
        return all(pin in pins for pin in ("SCD", "SCE", "CLK", "Q"))

    def loads(self, bit):
        if self.load_index is None:
            self.load_index = {}
            for instance in self.netlist.instances:
                directions = self.models[instance.master][0] if instance.master in self.models else {}
                for pin, bits in instance.pins.items():
                    if directions.get(pin) != "output":
                        for each in bits:
                            self.load_index.setdefault(each, []).append(("cell", instance, pin))
            for left, right in self.netlist.assigns:
                self.load_index.setdefault(right, []).append(("alias", left))
            for name, direction in self.netlist.ports.items():
                if direction != "input":
                    for each in self.expand(name):
                        self.load_index.setdefault(each, []).append(("port", each))
        return self.load_index.get(bit, [])

    # a plain flip-flop is on a chain only behind a two-input multiplexer that
    # drives its D alone, with the select on scan_en (no inversion), the scan
    # input on A1 and the function on A0
    def scan_mux(self, flop):
        if flop.name in self.muxes:
            found = self.muxes[flop.name]
            if isinstance(found, TraceError):
                raise found
            return found
        try:
            found = self.find_scan_mux(flop)
        except TraceError as error:
            self.muxes[flop.name] = error
            raise
        self.muxes[flop.name] = found
        return found

    def find_scan_mux(self, flop):
        pins = self.models.get(flop.master, ({},))[0]
        if not FLIP_FLOP.match(flop.master) or not all(pin in pins for pin in ("D", "CLK", "Q")):
            raise TraceError(f"{flop.master} {flop.name} is not a flip-flop with D, CLK and Q")
        bit = self.single(flop, "D")
        if bit in self.conflicts:
            raise TraceError(f"D of {flop.name} is on net {bit}, which has more than one driver")
        driver = self.drivers.get(bit)
        if driver is None or driver[0] != "cell" or not MULTIPLEXER.match(driver[1].master) or driver[2] != "X":
            source = "nothing" if driver is None else self.describe(driver)
            raise TraceError(f"D of {flop.name} is driven by {source}, not by the X pin of a multiplexer")
        mux = driver[1]
        others = [load for load in self.loads(bit) if load[:3] != ("cell", flop, "D")]
        if others:
            where = f"pin {others[0][2]} of {others[0][1].name}" if others[0][0] == "cell" else " ".join(others[0])
            count = f"{len(others)} other pins" if len(others) > 1 else "another pin"
            raise TraceError(f"{mux.name} drives D of {flop.name} and {count}, such as {where}")
        select, inverted = self.source(self.single(mux, "S"))
        if select != ("port", SCAN_ENABLE) or inverted:
            raise TraceError(f"select of {mux.name} comes from {'the inverse of ' if inverted else ''}"
                             f"{self.describe(select)}, not from {SCAN_ENABLE}")
        scan, function = self.single(mux, "A1"), self.single(mux, "A0")
        driver = self.source(function)[0]
        if driver[0] == "constant" or driver == ("port", SCAN_ENABLE) or function == scan:
            raise TraceError(f"function input A0 of {mux.name} is {self.describe(driver)}")
        return mux, scan

    def is_chain_flop(self, instance):
        if self.is_scan_flop(instance):
            return True
        if not FLIP_FLOP.match(instance.master):
            return False
        try:
            self.scan_mux(instance)
        except TraceError:
            return False
        return True

    def scan_input(self, flop):
        if self.is_scan_flop(flop):
            return self.single(flop, "SCD")
        return self.scan_mux(flop)[1]

    def scan_pin(self, flop):
        if self.is_scan_flop(flop):
            return f"SCD of {flop.name}"
        return f"A1 of {self.scan_mux(flop)[0].name} in front of {flop.name}"

    def clock_of(self, flop):
        bit = self.single(flop, "CLK")
        if bit not in self.clock_roots:
            try:
                self.clock_roots[bit] = self.source(bit, through_gates=True)
            except TraceError as error:
                self.clock_roots[bit] = error
        root = self.clock_roots[bit]
        if isinstance(root, TraceError):
            raise TraceError(f"clock of {flop.name}: {root}")
        (kind, name), inverted = root[0][:2], root[1]
        if kind != "port" or name not in CLOCK_PORTS:
            raise TraceError(f"clock of {flop.name} comes from {self.describe(root[0])}, not from {' or '.join(CLOCK_PORTS)}")
        if inverted:
            raise TraceError(f"{flop.name} is clocked on the falling edge of {name}")
        return name

    def branch_of(self, flop, claimed):
        walked = {}
        result = None
        while flop.name not in walked and self.is_chain_flop(flop):
            if flop.name in self.branches:
                result = self.branches[flop.name]
                break
            walked[flop.name] = True
            try:
                driver = self.source(self.scan_input(flop))[0]
            except TraceError:
                break
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
                result = int(match.group(1)) if match else None
                break
            if driver[0] != "cell":
                break
            flop = driver[1]
            if flop.name in claimed:
                result = claimed[flop.name]
                break
        self.branches.update((name, result) for name in walked)
        return result

    def chain(self, index, claimed):
        driver, inverted = self.source(f"scan_out[{index}]")
        flops = []
        names = set()
        while driver[0] == "cell" and self.is_chain_flop(driver[1]) and driver[2] in ("Q", "Q_N"):
            flop = driver[1]
            if flop.name in names:
                raise TraceError(f"the chain runs in a loop through {flop.name}")
            if flop.name in claimed:
                raise TraceError(f"{flop.name} is also on chain {claimed[flop.name]}")
            names.add(flop.name)
            flops.append(flop)
            inverted ^= driver[2] == "Q_N"
            next_driver, next_inverted = self.source(self.scan_input(flop))
            driver, inverted = next_driver, inverted ^ next_inverted
        if not flops:
            raise TraceError(f"scan_out[{index}] is driven by {self.describe(driver)}, not by a scan flip-flop")
        if driver != ("port", f"scan_in[{index}]"):
            reason = ""
            if driver[0] == "cell" and FLIP_FLOP.match(driver[1].master) and not self.is_scan_flop(driver[1]):
                try:
                    self.scan_mux(driver[1])
                except TraceError as error:
                    reason = f" ({error})"
            raise TraceError(f"{self.scan_pin(flops[-1])} is fed by {self.describe(driver)}, "
                             f"not by scan_in[{index}] or a scan flip-flop{reason}")
        flops.reverse()
        domains = {self.clock_of(flop) for flop in flops}
        if len(domains) != 1:
            raise TraceError(f"flip-flops on {' and '.join(sorted(domains))}")
        claimed.update((name, index) for name in names)
        return flops, inverted, domains.pop()


# bench set-up and run

def write_setup(path, chains, cycles, seed):
    generator = random.Random(seed)
    lines = [f"localparam int CHAINS = {CHAINS};", f"localparam int CYCLES = {cycles};"]
    lengths, inversions, domains, patterns = [], [], [], []
    for index in range(CHAINS):
        trace = chains.get(index)
        lengths.append(len(trace[0]) if trace else 0)
        inversions.append(int(trace[1]) if trace else 0)
        domains.append(int(trace[2] == "ctrl_clk") if trace else 0)
        bits = generator.getrandbits(cycles)
        patterns.append(f"{cycles}'h{bits:x}")
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};")
    lines.append(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};")
    lines.append(f"localparam bit ON_CTRL_CLK [CHAINS] = '{{{', '.join(map(str, domains))}}};")
    lines.append(f"localparam bit TRACED [CHAINS] = '{{{', '.join(str(int(index in chains)) for index in range(CHAINS))}}};")
    lines.append("localparam logic [CYCLES-1:0] PATTERN [CHAINS] = '{")
    lines.append(",\n".join(f"  {pattern}" for pattern in patterns))
    lines.append("};")
    path.write_text("\n".join(lines) + "\n")


def break_chain(netlist, tracer, flops, middle, how, path):
    victim = flops[middle]
    if how == "tie":
        replacement = "1'b0"
    else:
        if middle < 2:
            raise TraceError(f"{victim.name} is too near the start of its chain to skip two places back")
        source = netlist.text[flops[middle - 2].start:flops[middle - 2].end]
        match = re.search(r"\.Q\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)", source)
        if not match:
            raise TraceError(f"no Q connection found on {flops[middle - 2].name}")
        replacement = match.group(1)
    # a plain flip-flop is cut at the scan input of its multiplexer
    if tracer.is_scan_flop(victim):
        target, pin = victim, "SCD"
    else:
        target, pin = tracer.scan_mux(victim)[0], "A1"
    text = netlist.text[target.start:target.end]
    cut, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)", lambda _: f".{pin}({replacement})", text)
    if count != 1:
        raise TraceError(f"no single {pin} connection found on {target.name}")
    path.write_text(netlist.text[:target.start] + cut + netlist.text[target.end:])
    where = pin if target is victim else f"{pin} of {target.name}"
    return victim.name, where, replacement.strip()


def drop_cells(netlist, dropped, path):
    spans = sorted((instance.start, instance.end) for instance in dropped)
    pieces, last = [], 0
    for start, end in spans:
        pieces.append(netlist.text[last:start])
        last = end + 1
    pieces.append(netlist.text[last:])
    path.write_text("".join(pieces))


# a spare flip-flop: named as the layout names spares, with every input on a
# tie cell or a constant, so that it holds no state that a chain should see
def spare_flop(tracer, flop):
    if not flop.name.lstrip("\\").startswith("spare_"):
        return False
    for pin, bits in flop.pins.items():
        if pin in ("Q", "Q_N"):
            continue
        for bit in bits:
            try:
                driver, _ = tracer.source(bit)
            except TraceError:
                return False
            if driver[0] == "constant":
                continue
            if driver[0] != "cell" or not TIE.match(driver[1].master):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=str(ROOT / "build" / "scan_flush"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, default=512,
                        help="cycles compared on the longest chain after it has filled")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for the simulation")
    parser.add_argument("--break-chain", type=int, metavar="K",
                        help="simulate a copy with one scan connection of chain K cut")
    parser.add_argument("--break-flop", metavar="NAME",
                        help="simulate a copy with the scan input of this flip-flop cut (A1 of its multiplexer "
                             "for a plain flip-flop)")
    parser.add_argument("--break-how", choices=("skip", "tie"), default="skip",
                        help="skip: the scan input takes the Q of the flip-flop two places back; tie: it is tied to 0")
    args = parser.parse_args()
    if args.break_chain is not None and args.break_flop:
        parser.error("--break-chain and --break-flop exclude each other")

    started = time.monotonic()
    template = os.environ.get("SIM_NETLIST")
    if not template or "{files}" not in template or "{top}" not in template:
        print("scan flush: SIM_NETLIST must be set to the simulator command with {files} and {top}")
        print(f"scan flush: 0 passed, {CHAINS} failed")
        return 1
    kit_root = os.environ.get("PDK_ROOT")
    if not kit_root:
        print("scan flush: PDK_ROOT is not set, so the cell models cannot be found")
        print(f"scan flush: 0 passed, {CHAINS} failed")
        return 1
    kit = Path(kit_root) / "ihp-sg13g2"
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # trace the chains
    try:
        netlist = Netlist(args.netlist)
        for port, direction in (("scan_in", "input"), ("scan_out", "output")):
            if netlist.ports.get(port) != direction or netlist.widths.get(port) != (CHAINS - 1, 0):
                raise TraceError(f"{netlist.top} has no {direction} {port}[{CHAINS - 1}:0]")
        models, files, dropped = model_files(netlist, kit)
        tracer = Tracer(netlist, models)
    except (OSError, TraceError) as error:
        print(f"scan flush: {error}")
        print(f"scan flush: 0 passed, {CHAINS} failed")
        return 1

    chains, problems = {}, {}
    claimed = {}
    for index in range(CHAINS):
        try:
            chains[index] = tracer.chain(index, claimed)
        except TraceError as error:
            problems[index] = f"not traced: {error}"

    registers = [instance for instance in netlist.instances if FLIP_FLOP.match(instance.master)]
    unchained = [instance for instance in registers if instance.name not in claimed]
    orphans = []
    spares = []
    for flop in unchained:
        index = tracer.branch_of(flop, claimed)
        if index is None and spare_flop(tracer, flop):
            spares.append(flop.name)
        elif index is None:
            orphans.append(flop.name)
        elif index not in problems:
            problems[index] = f"{flop.name} hangs off the chain"
    print(f"flip-flops: {len(registers)}, on chains: {len(registers) - len(unchained)}, "
          f"on no chain: {len(unchained)}, of which {len(spares)} spares and {len(orphans)} others that reach no scan input")
    for name in spares:
        print(f"  spare, every input tied, on no chain: {name}")
    for name in orphans[:10]:
        flop = next(instance for instance in registers if instance.name == name)
        reason = ""
        if not tracer.is_scan_flop(flop):
            try:
                tracer.scan_mux(flop)
            except TraceError as error:
                reason = f" ({error})"
        print(f"  reaches no scan input: {name}{reason}")
    muxed = [(index, position, flop) for index, trace in sorted(chains.items())
             for position, flop in enumerate(trace[0]) if not tracer.is_scan_flop(flop)]
    print(f"scan multiplexers in front of plain flip-flops: {len(muxed)}")
    for index, position, flop in muxed:
        mux = tracer.scan_mux(flop)[0]
        print(f"  {mux.name} ({mux.master}, select {tracer.single(mux, 'S')}) in front of {flop.name} ({flop.master}), "
              f"chain {index} position {position}")

    # netlist as simulated
    simulated = Path(args.netlist).resolve()
    cut = None
    if args.break_chain is not None:
        if args.break_chain not in chains or len(chains[args.break_chain][0]) < 4:
            print(f"scan flush: chain {args.break_chain} was not traced or is too short to cut")
            return 1
        cut = (args.break_chain, len(chains[args.break_chain][0]) // 2)
        simulated = build / f"netlist_break_chain{args.break_chain}.v"
    elif args.break_flop:
        name = args.break_flop.lstrip("\\")
        found = [(index, position) for index, trace in chains.items()
                 for position, flop in enumerate(trace[0]) if flop.name.lstrip("\\") == name]
        if not found:
            print(f"scan flush: {args.break_flop} is on no traced chain")
            return 1
        cut = found[0]
        simulated = build / f"netlist_break_{re.sub(r'[^A-Za-z0-9]+', '_', name)}.v"
    if cut:
        index, position = cut
        try:
            victim, where, replacement = break_chain(netlist, tracer, chains[index][0], position, args.break_how,
                                                     simulated)
        except TraceError as error:
            print(f"scan flush: {error}")
            return 1
        print(f"chain {index} cut at position {position} ({victim}): {where} now {replacement}, "
              f"expected lengths are those of {args.netlist}")
    elif dropped:
        simulated = build / "netlist_simulated.v"
        drop_cells(netlist, dropped, simulated)
        print(f"cells without a model or pins, left out of the simulation: {len(dropped)}")

    longest = max((len(trace[0]) for trace in chains.values()), default=0)
    cycles = longest + args.window
    write_setup(build / "scan_flush_setup.svh", chains, cycles, args.seed)
    file_list = build / "files.f"
    file_list.write_text("\n".join(["+define+FUNCTIONAL", f"+incdir+{build}", *files,
                                    str(simulated), str(BENCH)]) + "\n")

    # simulate
    command = shlex.split(template.replace("{files}", str(file_list)).replace("{top}", BENCH_TOP))
    log = build / "sim.log"
    try:
        result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nsimulation stopped after {args.timeout} s\n"
        status = None
    except OSError as error:
        output, status = f"simulator did not start: {error}\n", None
    log.write_text(output)

    errors = [line.strip() for line in output.splitlines() if re.match(r"\s*(ERROR|Error|error|FATAL|Fatal)\b", line)]
    for line in errors[:20]:
        print(f"  {line}")
    if not errors and status != 0:
        for line in output.strip().splitlines()[-5:]:
            print(f"  {line}")
    named = {int(match.group(1)) for line in errors for match in [re.search(r"\bchain (\d+)", line)] if match}
    stray = [line for line in errors if not re.search(r"\bchain \d+", line)]
    # the simulator exits 1 on any error, so its status only clears the run
    # when every error it printed names a chain
    clean = status == 0 or (status == 1 and named and not stray)
    results = {}
    for match in re.finditer(r"^scan chain (\d+): length (\d+), compared (\d+), mismatches (\d+), "
                             r"rises (\d+), falls (\d+), (passed|failed)$", output, re.M):
        results[int(match.group(1))] = match

    passed = 0
    for index in range(CHAINS):
        trace = chains.get(index)
        match = results.get(index)
        if trace is None:
            print(f"chain {index}: length -, compared 0, failed ({problems[index]})")
            continue
        domain = trace[2] + (", inverted" if trace[1] else "")
        if match is None:
            reason = "no result from the simulation" + ("" if status is not None else ", which timed out or did not start")
            print(f"chain {index}: length {len(trace[0])} ({domain}), compared 0, failed ({reason})")
            continue
        good = (match.group(7) == "passed" and clean and index not in named and index not in problems
                and int(match.group(2)) == len(trace[0]))
        note = f" ({problems[index]})" if index in problems else ""
        print(f"chain {index}: length {match.group(2)} ({domain}), compared {match.group(3)}, "
              f"mismatches {match.group(4)}, {'passed' if good else 'failed'}{note}")
        passed += good

    print(f"simulator exit {status}, log {log}, {time.monotonic() - started:.0f} s")
    if orphans:
        print(f"scan flush: {len(orphans)} flip-flops reach no scan input, so the run fails")
    print(f"scan flush: {passed} passed, {CHAINS - passed} failed")
    return 0 if passed == CHAINS and not orphans else 1


if __name__ == "__main__":
    sys.exit(main())
