#!/usr/bin/env python3
"""Copy the wiring of rerouted nets from the router's DEF into a patched DEF.

The router's DEF carries the rerouted nets alone; every other net keeps the
patched DEF's text, so its wiring stays exactly as drawn.
"""
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def net_entries(lines, start, end):
    """Each net's header lines and wiring statements, by name."""
    entries = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip().startswith("- "):
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        block = lines[first:index + 1]
        name = block[0].split()[1]
        header, wiring = [], []
        for text in block:
            stripped = text.strip()
            if stripped.startswith("+ ROUTED") or stripped.startswith("NEW ") or wiring:
                wiring.append(text)
            else:
                header.append(text)
        entries[name] = {"first": first, "last": index, "header": header, "wiring": wiring}
        order.append(name)
        index += 1
    return entries, order


def statements(wiring):
    """Statements without their leading keyword or trailing semicolon."""
    result = []
    for text in wiring:
        body = text.strip()
        if body.endswith(";"):
            body = body[:-1].rstrip()
        if body.startswith("+ ROUTED "):
            body = body[len("+ ROUTED "):]
        elif body.startswith("NEW "):
            body = body[len("NEW "):]
        else:
            sys.exit(f"eco_splice: unread wiring line: {text.strip()}")
        result.append(body)
    return result


def write_wiring(bodies):
    lines = []
    for number, body in enumerate(bodies):
        keyword = "+ ROUTED" if number == 0 else "NEW"
        lines.append(f"      {keyword} {body}")
    if lines:
        lines[-1] += " ;"
    return lines

def splice(arguments):
    lines = read_def(arguments.patched)
    start, end = section(lines, "NETS")
    entries, order = net_entries(lines, start, end)
    routed_lines = read_def(arguments.routed)
    routed_start, routed_end = section(routed_lines, "NETS")
    routed, _ = net_entries(routed_lines, routed_start, routed_end)
    with open(arguments.targets) as handle:
        targets = [line.strip() for line in handle if line.strip()]

    def pins(header):
        return sorted(plain(pin) for pin in re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(header)))

    replacement = {}
    for net in targets:
        if net not in routed or not routed[net]["wiring"]:
            sys.exit(f"eco_splice: the router's DEF has no wiring for {net}")
        if pins(routed[net]["header"]) != pins(entries[net]["header"]):
            sys.exit(f"eco_splice: {net} has other pins in the router's DEF")
        header = list(entries[net]["header"])
        header[-1] = header[-1].rstrip()
        if header[-1].endswith(";"):
            header[-1] = header[-1][:-1].rstrip()
        replacement[net] = header + write_wiring(statements(routed[net]["wiring"]))

    output = lines[:start + 1]
    position = start + 1
    for name in order:
        entry = entries[name]
        output.extend(lines[position:entry["first"]])
        output.extend(replacement.get(name, lines[entry["first"]:entry["last"] + 1]))
        position = entry["last"] + 1
    output.extend(lines[position:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_splice: wiring of {len(replacement)} nets spliced in")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    splice(parser.parse_args())


if __name__ == "__main__":
    main()
