#!/usr/bin/env python3
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
REGISTER = re.compile(r"^sg13g2_(s?dfr|s?df|dl|sdf)")


def read_modules(text):
    modules = {}
    for chunk in re.split(r"^module\s+", text, flags=re.M)[1:]:
        name = re.match(r"[\\]?([\w$]+)", chunk).group(1)
        body = chunk.split("endmodule")[0]
        cells = Counter()
        children = []
        for kind, _ in CELL.findall(body):
            if kind in ("input", "output", "inout", "wire", "reg", "assign", "module"):
                continue
            if kind.startswith("sg13g2_") or kind.startswith("RM_"):
                cells["cells"] += 1
                if REGISTER.match(kind):
                    cells["registers"] += 1
            else:
                children.append(kind)
        modules[name] = (cells, children)
    return modules


def totals(modules, name):
    cells, children = modules[name]
    result = Counter(cells)
    for child in children:
        if child not in modules:
            sys.exit(f"unit_cells: module {child} is not in the netlist")
        result += totals(modules, child)
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_cells.py NETLIST TOP")
    modules = read_modules(open(sys.argv[1]).read())
    if sys.argv[2] not in modules:
        sys.exit(f"unit_cells: top {sys.argv[2]} is not in the netlist")
    print(f"{'module':32s} {'instances':>9s} {'cells':>8s} {'registers':>9s}")
    uses = Counter()
    stack = [sys.argv[2]]
    while stack:
        name = stack.pop()
        uses[name] += 1
        stack.extend(modules[name][1])
    for name in sorted(modules, key=lambda n: -totals(modules, n)["cells"]):
        figure = totals(modules, name)
        print(f"{name:32s} {uses[name]:9d} {figure['cells']:8d} {figure['registers']:9d}")


if __name__ == "__main__":
    main()
