#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("table")
parser.add_argument("--margin", type=float, default=60.0, help="um around the cells")
args = parser.parse_args()

instances = set()
for line in open(args.table):
    if line.startswith("#") or line.startswith("instance\t") or not line.strip():
        continue
    instances.add(line.split("\t")[0])

units = None
places = {}
component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
for line in open(args.def_file):
    if units is None and line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    match = component.match(line)
    name = match.group(1).replace("\\", "") if match else None
    if name in instances:
        places[name] = (int(match.group(2)), int(match.group(3)))

missing = sorted(instances - set(places))
if not instances:
    sys.exit(f"eco_area: {args.table} names no instance")
if units is None or missing:
    sys.exit(f"eco_area: {'no UNITS line' if units is None else 'not placed: ' + ', '.join(missing[:5])}")
xs = [x / units for x, _ in places.values()]
ys = [y / units for _, y in places.values()]
print(f"{max(0.0, min(xs) - args.margin):.1f} {max(0.0, min(ys) - args.margin):.1f} {max(xs) + args.margin:.1f} {max(ys) + args.margin:.1f}")
