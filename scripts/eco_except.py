#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# the ECO's cells that [frozen] must pass over: new flip-flops and clock
# buffers, which join the clock tree, and the cells that the patch removed,
# named as in the netlist, without the database's escapes
listing = Path(sys.argv[1])
clock_tree = []
removed = []
for line in listing.read_text().splitlines():
    fields = line.split()
    if len(fields) != 3 or fields[0] not in ("added", "removed"):
        sys.exit(f"eco_except: {listing} holds the line {line!r}")
    kind, master = fields[0], fields[2]
    name = fields[1].replace("\\", "")
    if kind == "added" and (re.match(r"sg13g2_s?df", master) or name.startswith("eco1_CLK_buffer_")):
        clock_tree.append(name)
    elif kind == "removed":
        removed.append(name)
if not clock_tree and not removed:
    sys.exit(f"eco_except: {listing} names no cell")

print(f"# printed by make eco1-except: {len(clock_tree)} cells added to the clock tree, {len(removed)} removed")
print("except = [")
for name in sorted(clock_tree) + sorted(removed):
    print(f'    "{name}",')
print("]")
