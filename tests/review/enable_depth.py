#!/usr/bin/env python3
# logic depth of every clock gate's enable in a flat generic-gate netlist, in
# two-input gate levels (inverters count zero), with the sources of its cone
import argparse
import json
import sys
from collections import Counter

GATES = {"$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_"}
PASS = {"$_NOT_", "$_BUF_"}
MACROS = ("RM_IHPSG13_1P_",)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hatchetfish_jd")
    parser.add_argument("--limit", type=int, default=6, help="levels allowed for a compare and an AND")
    parser.add_argument("--pin", default="scan_en", help="port that every gate's test pin must come from")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.top]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or (names[bit].startswith("$") and not name.startswith("$"))):
                names[bit] = name

    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                driver[bit] = ("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name, None)
    gates_seen = []
    unknown = Counter()
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in GATES or kind in PASS:
            driver[connections["Y"][0]] = ("gate", name, cell)
        elif kind == "jd_clock_gate":
            driver[connections["gclk"][0]] = ("gclk", name, cell)
            gates_seen.append((name, cell))
        elif kind.startswith(MACROS):
            for bit in connections["A_DOUT"]:
                driver[bit] = ("macro", name, cell)
        elif kind.startswith("$_") and "Q" in connections:
            driver[connections["Q"][0]] = ("flop", name, cell)
        else:
            unknown[kind] += 1
    if unknown:
        print(f"ERROR cells of unknown type: {dict(unknown)}")
        return 1

    def clock_root(bit, seen=0):
        if seen > 64 or not isinstance(bit, int) or bit not in driver:
            return "?"
        what, name, cell = driver[bit]
        if what == "port":
            return name
        if what == "gclk":
            return clock_root(cell["connections"]["clk"][0], seen + 1)
        if what == "gate" and cell["type"] in PASS:
            return clock_root(cell["connections"]["A"][0], seen + 1)
        return "?"

    memo = {}

    def depth(bit):
        # returns (levels, sources, source of the longest path)
        if not isinstance(bit, int):
            return 0, frozenset(), "constant"
        if bit in memo:
            return memo[bit]
        memo[bit] = (0, frozenset(), "loop")
        if bit not in driver:
            result = (0, frozenset({"undriven"}), names.get(bit, str(bit)))
        else:
            what, name, cell = driver[bit]
            if what == "port":
                result = (0, frozenset({"port " + name}), name)
            elif what == "macro":
                result = (0, frozenset({"macro"}), names.get(bit, name))
            elif what == "gclk":
                result = (0, frozenset({"gated clock"}), name)
            elif what == "flop":
                domain = clock_root(cell["connections"]["C"][0]) if "C" in cell["connections"] else "?"
                result = (0, frozenset({"flop " + domain}), names.get(bit, name))
            else:
                inputs = [cell["connections"][pin][0] for pin in ("A", "B", "S") if pin in cell["connections"]]
                parts = [depth(b) for b in inputs]
                deepest = max(parts, key=lambda p: p[0])
                step = 0 if cell["type"] in PASS else 1
                sources = frozenset().union(*(p[1] for p in parts))
                result = (deepest[0] + step, sources, deepest[2])
        memo[bit] = result
        return result

    sys.setrecursionlimit(100000)
    rows = []
    for name, cell in gates_seen:
        levels, sources, start = depth(cell["connections"]["enable"][0])
        # the wrapper's test pin is its one port besides clk, enable and gclk, whatever its name
        test_pins = [pin for pin in cell["connections"] if pin not in ("clk", "enable", "gclk")]
        if len(test_pins) != 1:
            print(f"ERROR {name}: test pin not found among {sorted(cell['connections'])}")
            return 1
        sce = cell["connections"][test_pins[0]][0]
        sce_source = driver.get(sce, ("?", "?", None))
        sce_name = sce_source[1] if sce_source[0] == "port" else f"{sce_source[0]} {sce}"
        rows.append((levels, name, sorted(sources), start, sce_name))

    rows.sort(key=lambda r: (-r[0], r[1]))
    failures = 0
    groups = Counter()
    for levels, name, sources, start, sce_name in rows:
        foreign = [s for s in sources if s.startswith("port ") or s == "flop ctrl_clk" or s == "flop ?" or s == "macro"
                   or s == "undriven"]
        flag = []
        if levels > args.limit:
            flag.append("deep")
        if foreign:
            flag.append("from " + ", ".join(foreign))
        if sce_name != args.pin:
            flag.append("SCE " + sce_name)
        groups[(levels, tuple(flag))] += 1
        if flag:
            failures += 1
            print(f"{levels:3d} {name}  longest from {start}  [{'; '.join(flag)}]")
    print(f"{len(rows)} clock gates, {failures} flagged; depth histogram:")
    for (levels, flag), count in sorted(groups.items()):
        print(f"  {levels:3d} levels {'; '.join(flag) or 'ok':40s} {count}")
    if not rows:
        print("ERROR no clock gate found")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
