#!/usr/bin/env python3
"""Compare two GDS files by their cells, layers and shapes, not their bytes or timestamps."""
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_compare.py A.gds B.gds")
layouts = []
for path in sys.argv[1:]:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
same = db.LayoutDiff().compare(layouts[0], layouts[1], 0)
print(f"{'PASS' if same else 'FAIL'} gds compare: {sys.argv[1]} and {sys.argv[2]} {'hold the same' if same else 'differ in'} cells, layers and shapes")
sys.exit(0 if same else 1)
