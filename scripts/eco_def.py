#!/usr/bin/env python3
"""Rewire pins of a routed DEF for a metal-only ECO, and splice rerouted nets back into it.

patch: moves each pin of the plan to its new net and strips the wiring of
every net that gains a pin, so that the router draws it again. A net that
loses a pin is rerouted too if all its wiring lies on the low layers;
otherwise its wiring is trimmed from that pin up to Metal3 or the first
branch, and the rest stays as drawn.
splice: copies the wiring of the rerouted nets from the router's DEF into the patched DEF.
"""
import argparse
import re
import sys
from collections import defaultdict

LOW_LAYERS = {"Metal1", "Metal2", "Metal3", "Via1", "Via2"}
TRIMMED_METALS = {"Metal1", "Metal2"}
VIA_LAYERS = {
    "Via1": ("Metal1", "Metal2"),
    "Via2": ("Metal2", "Metal3"),
    "Via3": ("Metal3", "Metal4"),
    "Via4": ("Metal4", "Metal5"),
    "TopVia1": ("Metal5", "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopMetal2"),
}
TRIMMED_VIAS = {"Via1", "Via2"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def plain(name):
    return name.replace("\\", "")


def via_kind(name, def_vias):
    if name in def_vias:
        return def_vias[name]
    match = re.match(r"(TopVia[12]|Via[1-4])", name)
    if not match:
        sys.exit(f"eco_def: via {name} has no known layers")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def def_via_cuts(lines):
    vias = {}
    try:
        start, end = section(lines, "VIAS")
    except StopIteration:
        return vias
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+).*\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            vias[match.group(1)] = match.group(3)
    return vias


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
            sys.exit(f"eco_def: unread wiring line: {text.strip()}")
        result.append(body)
    return result


def parse_statement(body, def_vias):
    """Nodes and edges of one wiring statement: segments, vias and patches."""
    tokens = re.findall(r"\([^)]*\)|\S+", body)
    layer = tokens[0]
    edges = []
    patches = []
    last = None
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                sys.exit(f"eco_def: unread point {token} in {body}")
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            if last is not None and (x, y) != last:
                edges.append(("segment", layer, (layer, last[0], last[1]), (layer, x, y)))
            last = (x, y)
        elif token == "RECT":
            position += 1
            patches.append((layer, last[0], last[1]))
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            sys.exit(f"eco_def: {token} in wiring is not handled: {body}")
        else:
            kind = via_kind(token, def_vias)
            bottom, top = VIA_LAYERS[kind]
            other = top if layer == bottom else bottom
            edges.append(("via", kind, (layer, last[0], last[1]), (other, last[0], last[1])))
            layer = other
        position += 1
    return edges, patches


def low_only(wiring, def_vias):
    for body in statements(wiring):
        edges, patches = parse_statement(body, def_vias)
        layers = {edge[1] for edge in edges} | {patch[0] for patch in patches} | {body.split()[0]}
        if not layers <= LOW_LAYERS:
            return False
    return True


def inside(node, box):
    _, x, y = node
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def trim(name, wiring, moved_boxes, kept_boxes, def_vias):
    """Wiring of an old net without the branches that led to its moved pins."""
    bodies = statements(wiring)
    parsed = [parse_statement(body, def_vias) for body in bodies]

    # split segments at every node of their layer that lies inside them
    nodes_by_layer = defaultdict(set)
    for edges, patches in parsed:
        for edge in edges:
            nodes_by_layer[edge[2][0]].add(edge[2])
            nodes_by_layer[edge[3][0]].add(edge[3])
        for patch in patches:
            nodes_by_layer[patch[0]].add(patch)
    graph = defaultdict(set)
    edge_owner = {}
    for number, (edges, patches) in enumerate(parsed):
        for edge in edges:
            kind, layer, a, b = edge
            pieces = [(a, b)]
            if kind == "segment":
                on_line = sorted(
                    node for node in nodes_by_layer[layer]
                    if node not in (a, b)
                    and min(a[1], b[1]) <= node[1] <= max(a[1], b[1])
                    and min(a[2], b[2]) <= node[2] <= max(a[2], b[2])
                    and (a[1] == b[1] == node[1] or a[2] == b[2] == node[2]))
                chain = sorted([a, *on_line, b], key=lambda node: (node[1], node[2]))
                pieces = list(zip(chain, chain[1:]))
            for piece in pieces:
                key = (kind, layer, *sorted(piece))
                edge_owner.setdefault(key, set()).add(number)
                graph[piece[0]].add(key)
                graph[piece[1]].add(key)

    def removable(key):
        kind, layer = key[0], key[1]
        return (kind == "segment" and layer in TRIMMED_METALS) or (kind == "via" and layer in TRIMMED_VIAS)

    def anchored(node):
        return any(inside(node, box) for box in kept_boxes)

    removed_edges = set()
    removed_nodes = set()
    for box in moved_boxes:
        seeds = [node for node in graph if node[0] == "Metal1" and inside(node, box)]
        if not seeds:
            sys.exit(f"eco_def: {name} has no wiring at the moved pin {box}")
        queue = list(seeds)
        while queue:
            node = queue.pop()
            if node in removed_nodes or anchored(node):
                continue
            live = [key for key in graph[node] if key not in removed_edges]
            if len(live) > 1:
                if node in seeds:
                    sys.exit(f"eco_def: the moved pin {box} of {name} lies on a path to other pins")
                continue
            if live and not removable(live[0]):
                continue
            removed_nodes.add(node)
            for key in live:
                removed_edges.add(key)
                far = key[2] if key[3] == node else key[3]
                queue.append(far)

    # whole statements go; one that is only partly removed stops the trim
    dropped = set()
    for number, (edges, patches) in enumerate(parsed):
        keys = [key for key, owners in edge_owner.items() if number in owners]
        gone = [key for key in keys if key in removed_edges]
        if edges and gone and len(gone) != len(keys):
            sys.exit(f"eco_def: statement '{bodies[number]}' of {name} is only partly trimmed")
        if edges and gone:
            dropped.add(number)
        if not edges and patches and all(patch in removed_nodes for patch in patches):
            dropped.add(number)

    for box in moved_boxes:
        for number, (edges, patches) in enumerate(parsed):
            if number in dropped:
                continue
            for kind, layer, a, b in edges:
                ends = [a, b] if kind == "segment" else [a if a[0] == "Metal1" else b]
                if any(end[0] == "Metal1" and inside(end, box) for end in ends):
                    sys.exit(f"eco_def: {name} still reaches the moved pin {box}")
    kept = [body for number, body in enumerate(bodies) if number not in dropped]
    return kept, len(dropped)


def write_wiring(bodies):
    lines = []
    for number, body in enumerate(bodies):
        keyword = "+ ROUTED" if number == 0 else "NEW"
        lines.append(f"      {keyword} {body}")
    if lines:
        lines[-1] += " ;"
    return lines


def move_pins(header, removed, added):
    text = "\n".join(header)
    for instance, pin in removed:
        found = [match for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)\s*", text)
                 if plain(match.group(1)) == plain(instance) and match.group(2) == pin]
        if len(found) != 1:
            sys.exit(f"eco_def: pin {instance}/{pin} found {len(found)} times in {header[0].split()[1]}")
        text = text[:found[0].start()] + text[found[0].end():]
    lines = text.split("\n")
    if added:
        extra = " ".join(f"( {instance} {pin} )" for instance, pin in added)
        first = lines[0]
        marker = first.find(" + ")
        lines[0] = (first[:marker] + " " + extra + first[marker:]) if marker >= 0 else first + " " + extra
    lines[-1] = lines[-1].rstrip()
    if lines[-1].endswith(";"):
        lines[-1] = lines[-1][:-1].rstrip()
    return lines


def read_boxes(text):
    return tuple(int(value) for value in text.split())


def patch(arguments):
    lines = read_def(arguments.base)
    def_vias = def_via_cuts(lines)
    start, end = section(lines, "NETS")
    entries, order = net_entries(lines, start, end)

    plan = []
    with open(arguments.plan) as handle:
        next(handle)
        for row in handle:
            instance, pin, box, old, new, distance, kind = row.rstrip("\n").split("\t")
            if kind == "unserved" or not new:
                sys.exit(f"eco_def: {instance}/{pin} has no new net")
            plan.append((instance, pin, read_boxes(box), old, new))
    kept = defaultdict(list)
    with open(arguments.kept) as handle:
        for row in handle:
            net, box = row.rstrip("\n").split("\t")
            kept[net].append(read_boxes(box))

    removed = defaultdict(list)
    added = defaultdict(list)
    moved_boxes = defaultdict(list)
    for instance, pin, box, old, new in plan:
        for net in (old, new):
            if net not in entries:
                sys.exit(f"eco_def: net {net} is not in {arguments.base}")
        removed[old].append((instance, pin))
        added[new].append((instance, pin))
        moved_boxes[old].append(box)
    if set(removed) & set(added):
        sys.exit("eco_def: a net both loses and gains a pin")

    replacement = {}
    report = []
    rerouted = set(added)
    for net in removed:
        entry = entries[net]
        if low_only(entry["wiring"], def_vias):
            header = move_pins(entry["header"], removed[net], [])
            header[-1] += " ;"
            replacement[net] = header
            rerouted.add(net)
            report.append(f"{net}\tloses {len(removed[net])} pin(s)\t{len(entry['wiring'])} wiring statements on the low layers removed for rerouting")
            continue
        bodies, dropped = trim(net, entry["wiring"], moved_boxes[net], kept[net], def_vias)
        header = move_pins(entry["header"], removed[net], [])
        replacement[net] = header + write_wiring(bodies) if bodies else header[:-1] + [header[-1] + " ;"]
        report.append(f"{net}\tloses {len(removed[net])} pin(s)\t{dropped} of {len(entry['wiring'])} wiring statements trimmed")
    for net in added:
        entry = entries[net]
        header = move_pins(entry["header"], [], added[net])
        header[-1] += " ;"
        replacement[net] = header
        report.append(f"{net}\tgains {len(added[net])} pin(s)\t{len(entry['wiring'])} wiring statements removed for rerouting")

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
    with open(arguments.targets, "w") as handle:
        handle.write("\n".join(sorted(rerouted)) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"eco_def: {len(plan)} pins moved, {len(removed) + len(added) - len(rerouted)} nets trimmed, {len(rerouted)} nets to reroute")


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
            sys.exit(f"eco_def: the router's DEF has no wiring for {net}")
        if pins(routed[net]["header"]) != pins(entries[net]["header"]):
            sys.exit(f"eco_def: {net} has other pins in the router's DEF")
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
    print(f"eco_def: wiring of {len(replacement)} nets spliced in")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("patch")
    command.add_argument("--base", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--kept", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--targets", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=patch)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--targets", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
