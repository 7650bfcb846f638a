# klayout -zz -rd platform=DIR -rd def=FILE -rd gds=FILE -rd top=NAME -rd macros="A B" -r scripts/stream_gds.py
import os
import sys

import klayout.db as db

platform = globals()["platform"]
macros = globals().get("macros", "").split()
top_name = globals()["top"]

technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", name + ".lef")
                    for name in ["sg13g2_tech", "sg13g2_stdcell"] + macros]

# cells come from the kit's own layouts, never from their LEF abstracts
cell_layouts = []
for name in ["sg13g2_stdcell"] + macros:
    cells = db.Layout()
    cells.read(os.path.join(platform, "gds", name + ".gds"))
    cell_layouts.append(cells)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
if top is None or top.name != top_name:
    sys.exit(f"stream: top cell is {top.name if top else 'missing'}, not {top_name}")

# every instance must resolve to a drawn cell
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).bbox().empty()})
if empty:
    sys.exit(f"stream: {len(empty)} masters without a layout, such as {', '.join(empty[:5])}")

layout.write(globals()["gds"])
print(f"stream: {top_name} with {top.child_instances()} instances, {layout.cells()} cells, to {globals()['gds']}")
