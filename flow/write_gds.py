# GDS of a routed level: the DEF's wiring, with the kit's cells, the SRAMs
# and hardened partitions filled in from their own layouts.
# Run as: klayout -zz -r flow/write_gds.py -rd view_list=FILE -rd output=GDS
import os
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message
    sys.stderr.write("Error: %s\n" % message)
    sys.exit(1)


views = {"lef": [], "gds": []}
with open(view_list) as channel:
    for line in channel:
        kind, value = line.split(None, 1)
        value = value.strip()
        if kind in ("lef", "gds"):
            views[kind].append(value)
        else:
            views[kind] = value

technology = pya.Technology()
technology.load(views["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(views["tech"])), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in views["lef"]]
lefdef.read_lef_with_def = False
# Cells are left empty here and take their layout from the GDS files below
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(views["def"], options)
top = layout.cell(views["top"])
if top is None:
    fail("no cell %s in %s" % (views["top"], views["def"]))

for path in views["gds"]:
    if not os.path.isfile(path):
        fail("missing layout %s" % path)
    layout.read(path)

# Every cell that the level places needs a layout of its own. Deeper down,
# the SRAMs hold some empty cells of their own.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    fail("no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:10])))

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.select_cell(top.cell_index())
layout.write(output, save_options)
print("wrote %s: %d cells below %s" % (output, len(top.called_cells()), views["top"]))
