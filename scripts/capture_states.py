import random
import re
import subprocess
from pathlib import Path

LIBERTY = Path("libs.ref") / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
EXPRESSION = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!'*&+|^()])")


class LogicError(Exception):
    pass


# cell functions

def parse_function(text):
    tokens = EXPRESSION.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise LogicError(f"function '{text}' is not read")
    # a space between two operands is an and
    def starts(token):
        return token in ("(", "!") or token[0].isalnum() or token[0] == "_"

    def ends(token):
        return token in (")", "'") or token[0].isalnum() or token[0] == "_"

    spaced = []
    for token in tokens:
        if spaced and ends(spaced[-1]) and starts(token):
            spaced.append("*")
        spaced.append(token)
    position = 0

    def peek():
        return spaced[position] if position < len(spaced) else None

    def take():
        nonlocal position
        if position >= len(spaced):
            raise LogicError(f"function '{text}' ends early")
        position += 1
        return spaced[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise LogicError(f"function '{text}' has unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token[0].isalpha() or token[0] == "_":
            node = ("pin", token)
        else:
            raise LogicError(f"function '{text}' is not read")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    node = either()
    if position != len(spaced):
        raise LogicError(f"function '{text}' is not read")
    return node


def blocks(text, keyword):
    for opening in re.finditer(rf"\b{keyword}\s*\(\s*\"?(\w+)\"?\s*\)\s*\{{", text):
        depth, index = 1, opening.end()
        while depth:
            close = text.find("}", index)
            if close < 0:
                raise LogicError(f"{keyword} {opening.group(1)} is not closed")
            inner = text.find("{", index, close)
            if inner >= 0:
                depth, index = depth + 1, inner + 1
            else:
                depth, index = depth - 1, close + 1
        yield opening.group(1), text[opening.end():index - 1]


def read_liberty(path):
    text = Path(path).read_text()
    functions = {}
    for cell, body in blocks(text, "cell"):
        pins = {}
        for pin, attributes in blocks(body, "pin"):
            found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", attributes)
            if direction and direction.group(1) == "output" and found:
                pins[pin] = parse_function(found.group(1))
        sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
        functions[cell] = (pins, sequential)
    if not functions:
        raise LogicError(f"no cell read from {path}")
    return functions


# combinational cones of the netlist

class Logic:
    def __init__(self, tracer, functions, registers, ports):
        self.tracer = tracer
        self.functions = functions
        self.register_of = {flop.name: index for index, (flop, _, _) in enumerate(registers)}
        self.flops = [flop for flop, _, _ in registers]
        self.ports = ports
        self.nodes = {}

    def node(self, bit):
        seen = set()
        while True:
            if bit in self.nodes:
                return self.nodes[bit]
            if bit.startswith("1'b"):
                found = ("const", 1 if bit[3] == "1" else 0) if bit[3] in "01" else ("unknown", f"constant {bit}")
                break
            if bit in seen:
                raise LogicError(f"alias loop through {bit}")
            seen.add(bit)
            if bit in self.tracer.conflicts:
                raise LogicError(f"net {bit} has more than one driver")
            driver = self.tracer.drivers.get(bit)
            if driver is None:
                found = ("unknown", f"net {bit} has no driver")
                break
            if driver[0] == "alias":
                bit = driver[1]
                continue
            if driver[0] == "port":
                value = self.ports.get(driver[1])
                found = ("const", value) if value in (0, 1) else ("port", driver[1])
                break
            instance, pin = driver[1], driver[2]
            pins, sequential = self.functions.get(instance.master, ({}, False))
            if instance.name in self.register_of and pin in ("Q", "Q_N"):
                found = ("register", self.register_of[instance.name], int(pin == "Q_N"))
            elif sequential or pin not in pins:
                found = ("unknown", f"pin {pin} of {instance.master} {instance.name}")
            elif pins[pin][0] == "const":
                found = ("const", pins[pin][1])
            else:
                found = ("cell", instance, pin, pins[pin])
            break
        for name in seen:
            self.nodes[name] = found
        self.nodes[bit] = found
        return found

    def inputs(self, found):
        instance, function = found[1], found[3]
        names = set()

        def walk(term):
            if term[0] == "pin":
                names.add(term[1])
            elif term[0] != "const":
                for part in term[1:]:
                    walk(part)
        walk(function)
        return {name: self.tracer.single(instance, name) for name in names}

    def cone(self, bits):
        """cells, registers, ports and unknown sources behind the given nets"""
        cells, registers, ports, unknown = {}, set(), set(), set()
        stack = list(bits)
        visited = set()
        while stack:
            bit = stack.pop()
            found = self.node(bit)
            key = (found[1].name, found[2]) if found[0] == "cell" else found
            if key in visited:
                continue
            visited.add(key)
            if found[0] == "register":
                registers.add(found[1])
            elif found[0] == "port":
                ports.add(found[1])
            elif found[0] == "unknown":
                unknown.add(found[1])
            elif found[0] == "cell":
                cells[key] = found
                stack.extend(self.inputs(found).values())
        return cells, registers, ports, unknown


# z3 on a pipe

class Solver:
    def __init__(self, timeout_ms):
        try:
            self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise LogicError(f"z3 did not start: {error}")
        self.send(f"(set-option :timeout {timeout_ms})")
        self.names = {}

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def reply(self):
        self.process.stdin.flush()
        lines, depth = [], 0
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise LogicError("z3 stopped: " + " ".join(lines))
            lines.append(line.strip())
            depth += line.count("(") - line.count(")")
            if depth <= 0:
                text = " ".join(lines)
                if text.startswith("(error"):
                    raise LogicError(f"z3: {text}")
                return text

    def check(self):
        self.send("(check-sat)")
        return self.reply()

    def values(self, names):
        if not names:
            return {}
        self.send(f"(get-value ({' '.join(names)}))")
        return {name: value == "true" for name, value in re.findall(r"\((\w+) (true|false)\)", self.reply())}

    def close(self):
        try:
            self.send("(exit)")
            self.process.stdin.close()
            self.process.wait(timeout=10)
        except (OSError, subprocess.TimeoutExpired):
            self.process.kill()


def smt_term(term, symbols):
    kind = term[0]
    if kind == "const":
        return "true" if term[1] else "false"
    if kind == "pin":
        return symbols[term[1]]
    if kind == "not":
        return f"(not {smt_term(term[1], symbols)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt_term(term[1], symbols)} {smt_term(term[2], symbols)})"


def declare(solver, index):
    name = f"q{index}"
    if ("declared", index) not in solver.names:
        solver.names[("declared", index)] = name
        solver.send(f"(declare-const {name} Bool)")
    return name


def define(logic, solver, bit):
    """the SMT name of a net, with every net behind it defined first"""
    stack = [bit]
    expanded = set()
    while stack:
        current = stack[-1]
        found = logic.node(current)
        key = (found[1].name, found[2]) if found[0] == "cell" else found
        if key in solver.names:
            solver.names[current] = solver.names[key]
            stack.pop()
            continue
        if found[0] == "const":
            name = "true" if found[1] else "false"
        elif found[0] == "register":
            name = declare(solver, found[1])
            if found[2]:
                name = f"n{len(solver.names)}"
                solver.send(f"(define-fun {name} () Bool (not q{found[1]}))")
        elif found[0] in ("port", "unknown"):
            name = f"u{len(solver.names)}"
            solver.send(f"(declare-const {name} Bool)")
        else:
            inputs = logic.inputs(found)
            pending = [net for net in inputs.values() if net not in solver.names]
            if pending:
                if key in expanded:
                    raise LogicError(f"combinational loop through pin {found[2]} of {found[1].name}")
                expanded.add(key)
                stack.extend(pending)
                continue
            name = f"n{len(solver.names)}"
            symbols = {pin: solver.names[net] for pin, net in inputs.items()}
            solver.send(f"(define-fun {name} () Bool {smt_term(found[3], symbols)})")
        solver.names[key] = name
        solver.names[current] = name
        stack.pop()
    return solver.names[bit]


# scan states that open the gates

class Target:
    def __init__(self, gate):
        self.gate = gate
        self.enable = None
        self.apart = None
        self.registers = set()
        self.note = None


def prepare(logic, solver, tracer, gate, tell_apart):
    target = Target(gate)
    pins = [tracer.single(step.instance, "GATE") for step in gate.path()]
    _, registers, ports, unknown = logic.cone(pins)
    if ports or unknown:
        sources = sorted(ports) + sorted(unknown)
        target.note = f"its enable depends on {', '.join(sources[:3])}, which the capture does not set"
        return target
    target.registers |= registers
    target.enable = f"(and {' '.join(define(logic, solver, pin) for pin in pins)} true)"

    # a few registers whose D the netlist computes from the scan state alone
    candidates = []
    for index in gate.registers:
        data = tracer.single(logic.flops[index], "D")
        cells, registers, ports, unknown = logic.cone([data])
        if not ports and not unknown:
            candidates.append((len(cells), index, data, registers))
    candidates.sort(key=lambda candidate: candidate[:2])
    terms = []
    for _, index, data, registers in candidates[:tell_apart]:
        terms.append(f"(xor {define(logic, solver, data)} {declare(solver, index)})")
        target.registers |= registers | {index}
    if terms:
        target.apart = f"(or {' '.join(terms)} false)"
    return target


def assert_target(solver, target):
    solver.send("(push 1)")
    solver.send(f"(assert {target.enable})")
    if target.apart:
        solver.send(f"(assert {target.apart})")


def search(logic, tracer, gates, register_count, seed, tell_apart=8, timeout_ms=20000):
    """scan states, each with the gates it opens, and the gates that no
    state opens, with the reason"""
    solver = Solver(timeout_ms)
    try:
        targets = [prepare(logic, solver, tracer, gate, tell_apart) for gate in gates if gate.registers]
        misses = {}
        ready = []
        for target in targets:
            if target.note:
                misses[target.gate.instance.name] = target.note
                continue
            assert_target(solver, target)
            answer = solver.check()
            solver.send("(pop 1)")
            if answer == "sat":
                ready.append(target)
                continue
            if target.apart:
                solver.send("(push 1)")
                solver.send(f"(assert {target.enable})")
                alone = solver.check()
                solver.send("(pop 1)")
                if alone == "sat":
                    target.note = (f"no scan state with its enable high gives D unlike Q on the {target.apart.count('xor')} "
                                   f"registers tried ({answer})")
                    target.apart = None
                    ready.append(target)
                    continue
                answer = alone
            if answer == "unsat":
                misses[target.gate.instance.name] = ("no scan state sets its enable high"
                                                     + (" with those of the gates above it" if target.gate.parent else ""))
            else:
                misses[target.gate.instance.name] = f"the solver did not decide whether a scan state opens it ({answer})"

        # pack the gates into as few states as the solver finds
        generator = random.Random(seed)
        generator.shuffle(ready)
        states = []
        while ready:
            accepted, fixed, left = [], set(), []
            solver.send("(push 1)")
            for target in ready:
                assert_target(solver, target)
                if solver.check() == "sat":
                    accepted.append(target)
                    fixed |= target.registers
                else:
                    solver.send("(pop 1)")
                    left.append(target)
            if not accepted:
                for target in left:
                    misses[target.gate.instance.name] = "the solver opened it alone but not in a packed state"
                solver.send("(pop 1)")
                break
            if solver.check() != "sat":
                raise LogicError("the packed state is no longer satisfiable")
            values = solver.values([f"q{index}" for index in sorted(fixed)])
            if len(values) != len(fixed):
                raise LogicError(f"z3 gave {len(values)} of {len(fixed)} register values")
            solver.send(f"(pop {len(accepted) + 1})")
            bits = [generator.getrandbits(1) for _ in range(register_count)]
            for name, value in values.items():
                bits[int(name[1:])] = int(value)
            states.append((bits, [target.gate for target in accepted]))
            ready = left
        notes = {target.gate.instance.name: target.note for target in targets if target.note
                 and target.gate.instance.name not in misses}
        return states, misses, notes
    finally:
        solver.close()


# scan states in which a register's clock is open and its D unlike its Q,
# with the given input port bits free

def solve_apart(logic, tracer, registers, indices, seed, free_ports=(), timeout_ms=20000):
    solver = Solver(timeout_ms)
    generator = random.Random(seed)
    states, misses = [], {}
    try:
        for index in indices:
            flop, _, gate = registers[index]
            enables = [tracer.single(step.instance, "GATE") for step in gate.path()] if gate else []
            data = tracer.single(flop, "D")
            _, fixed, ports, unknown = logic.cone(enables + [data])
            held = sorted(ports - set(free_ports)) + sorted(unknown)
            if held:
                misses[flop.name] = f"its D or clock enable depends on {', '.join(held[:3])}, which the capture does not set"
                continue
            terms = [define(logic, solver, net) for net in enables]
            terms.append(f"(xor {define(logic, solver, data)} {declare(solver, index)})")
            fixed.add(index)
            inputs = {solver.names[("port", port)]: port for port in ports}
            solver.send("(push 1)")
            solver.send(f"(assert (and {' '.join(terms)} true))")
            answer = solver.check()
            if answer == "sat":
                names = [f"q{register}" for register in sorted(fixed)] + sorted(inputs)
                values = solver.values(names)
                if len(values) != len(names):
                    raise LogicError(f"z3 gave {len(values)} of {len(names)} values")
                bits = [generator.getrandbits(1) for _ in registers]
                for name in fixed:
                    bits[name] = int(values[f"q{name}"])
                states.append((bits, index, {port: int(values[name]) for name, port in inputs.items()}))
            elif answer == "unsat":
                misses[flop.name] = "no scan state gives D unlike Q with its clock open"
            else:
                misses[flop.name] = f"the solver did not decide whether a scan state gives D unlike Q ({answer})"
            solver.send("(pop 1)")
        return states, misses
    finally:
        solver.close()
