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


def same_cell(source, source_cell, target, target_cell):
    """Same instances by name and place, and the same shapes on every layer"""
    def instances(cell):
        return sorted("%s %s %s" % (i.cell.name, i.trans, i.is_regular_array() and (i.na, i.nb, i.a, i.b))
                      for i in cell.each_inst())
    if instances(source_cell) != instances(target_cell):
        return False
    for index in source.layer_indexes():
        info = source.get_info(index)
        target_index = target.find_layer(info)
        source_shapes = pya.Region(source_cell.shapes(index))
        if target_index is None:
            if not source_shapes.is_empty():
                return False
            continue
        if not (source_shapes ^ pya.Region(target_cell.shapes(target_index))).is_empty():
            return False
    for index in target.layer_indexes():
        if source.find_layer(target.get_info(index)) is None and not target_cell.shapes(index).is_empty():
            return False
    return True


# A partition's layout holds the kit's cells again, and the kit's SRAM
# layouts share the names of subcells that they build differently. Read by
# name alone, such cells would be merged and their shapes doubled. Each
# file's cells therefore fill the level's empty cells, are dropped where the
# level holds the same layout under their name, and are renamed where it
# holds another.
for path in views["gds"]:
    if not os.path.isfile(path):
        fail("missing layout %s" % path)
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-9:
        fail("%s has a database unit of %g, the level %g" % (path, source.dbu, layout.dbu))
    suffix = os.path.splitext(os.path.basename(path))[0]
    renamed = 0
    for cell in [source.cell(index) for index in source.each_cell_bottom_up()]:
        existing = layout.cell(cell.name)
        if existing is None or existing.is_ghost_cell() or existing.is_empty():
            continue
        if same_cell(source, cell, layout, existing):
            cell.clear()
        else:
            name = "%s_%s" % (cell.name, suffix)
            while layout.cell(name) is not None or source.cell(name) is not None:
                name += "_"
            cell.name = name
            renamed += 1
    merged = os.path.join(os.path.dirname(os.path.abspath(output)), "merge_" + os.path.basename(path))
    source.write(merged)
    layout.read(merged)
    os.remove(merged)
    print("%s: %d cells renamed" % (path, renamed))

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
