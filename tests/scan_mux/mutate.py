#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# the ECO's scan multiplexers, their flip-flops and the nets around them
FIRST_MUX = "spare_101_mux_0"
SECOND_MUX = "spare_92_mux_0"
SECOND_FLOP = "spare_92_dff_0"
NEXT_FLOP = "\\u_regs.irq_status$_DFF_PP0_"
CORE_FLOP = "\\u_link.u_cfg_receive.ack$_DFF_PP0_"
FREE_INVERTER = "spare_102_inv_0"
FREE_NAND = "spare_5_nand2_0"
FREE_BUFFER = "spare_5_buf_0"
INVERTED_NET = "mutant_scan_en_n"

CONNECTION = r"\.{pin}\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)"


class MutationError(Exception):
    pass


def span(text, name):
    match = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\(", text, re.M)
    if not match:
        raise MutationError(f"no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def net_of(text, name, pin):
    start, end = span(text, name)
    found = re.findall(CONNECTION.format(pin=pin), text[start:end])
    if len(found) != 1:
        raise MutationError(f"{name} has no single {pin} connection")
    return found[0].strip() + (" " if found[0].startswith("\\") else "")


def connect(text, name, pin, net):
    start, end = span(text, name)
    body = text[start:end]
    body, count = re.subn(CONNECTION.format(pin=pin), lambda _: f".{pin}({net})", body)
    if count == 0:
        body, count = re.subn(r"\)\s*\);$", lambda _: f"),\n    .{pin}({net}));", body)
    if count != 1:
        raise MutationError(f"{pin} of {name} could not be set")
    return text[:start] + body + text[end:]


def declare(text, net):
    match = re.search(r"^\s*wire\b", text, re.M)
    if not match:
        raise MutationError("no wire declaration to add to")
    return text[:match.start()] + f" wire {net};\n" + text[match.start():]


def select_off(text):
    return connect(text, FIRST_MUX, "S", "test_mode")


def inputs_swapped(text):
    scan, function = net_of(text, FIRST_MUX, "A1"), net_of(text, FIRST_MUX, "A0")
    text = connect(text, FIRST_MUX, "A1", function)
    return connect(text, FIRST_MUX, "A0", scan)


def chain_tied(text):
    return connect(text, SECOND_MUX, "A1", "1'b0")


def chain_bypassed(text):
    return connect(text, NEXT_FLOP, "SCD", net_of(text, FIRST_MUX, "A1"))


def extra_load(text):
    return connect(text, FREE_NAND, "A", net_of(text, FIRST_MUX, "S"))


def select_inverted(text):
    enable = net_of(text, FIRST_MUX, "S")
    text = declare(text, INVERTED_NET)
    text = connect(text, FREE_INVERTER, "A", enable)
    text = connect(text, FREE_INVERTER, "Y", INVERTED_NET)
    return connect(text, FIRST_MUX, "S", INVERTED_NET)


def other_domain(text):
    return connect(text, SECOND_FLOP, "CLK", net_of(text, CORE_FLOP, "CLK"))


def mux_fanout(text):
    return connect(text, FREE_BUFFER, "A", net_of(text, SECOND_MUX, "X"))


MUTANTS = {
    "select_off": select_off,
    "inputs_swapped": inputs_swapped,
    "chain_tied": chain_tied,
    "chain_bypassed": chain_bypassed,
    "extra_load": extra_load,
    "select_inverted": select_inverted,
    "other_domain": other_domain,
    "mux_fanout": mux_fanout,
}


def main():
    parser = argparse.ArgumentParser(description="mutated copies of the ECO's routed netlist")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("names", nargs="*", help="mutants to write, all by default")
    args = parser.parse_args()
    names = args.names or list(MUTANTS)
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        parser.error(f"unknown mutants: {', '.join(unknown)}")

    text = Path(args.netlist).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in names:
        try:
            mutated = MUTANTS[name](text)
        except MutationError as error:
            print(f"mutant {name}: {error}")
            return 1
        if mutated == text:
            print(f"mutant {name}: the netlist did not change")
            return 1
        (out / f"{name}.v").write_text(mutated)
        print(f"mutant {name}: {out / f'{name}.v'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
