# Hand-off GDS of a routed level against its DEF, and each hardened block's
# cell against the block's own GDS.
# Run as: klayout -zz -r flow/handoff_gds.py -rd gds=GDS -rd def_file=DEF [-rd blocks="CELL=GDS ..."]
import re
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message
    print("gds: FAIL %s" % message)
    sys.exit(1)


def instance_counts(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    return counts


with open(def_file) as channel:
    text = channel.read()
design = re.search(r"^DESIGN (\S+) ;", text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not (design and units and die and components):
    fail("%s has no design, units, die area or components" % def_file)
design = design.group(1)
masters = {}
for master in re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M):
    masters[master] = masters.get(master, 0) + 1

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail("top cells %s, the DEF's design is %s" % (" ".join(tops) or "none", design))
top = layout.cell(design)

# Outline
scale = float(units.group(1))
die_box = [int(value) / scale for value in die.groups()]
box = top.dbbox()
if max(abs(a - b) for a, b in zip(die_box, [box.left, box.bottom, box.right, box.top])) > 0.001:
    fail("outline %s, the DEF's die %s" % (box, die_box))

# Every master that the DEF places has a layout; macros and blocks as often as placed
counts = instance_counts(top)
missing = []
for master, count in sorted(masters.items()):
    cell = layout.cell(master)
    if cell is None or cell.is_empty() or cell.is_ghost_cell():
        missing.append(master)
    elif not master.startswith("sg13g2_") and counts.get(master, 0) != count:
        fail("%s placed %d times in the DEF and %d in the GDS" % (master, count, counts.get(master, 0)))
if missing:
    fail("no layout for %d masters: %s" % (len(missing), " ".join(missing[:10])))

# Each hardened block holds what its own GDS holds, counted layer by layer
# through its whole hierarchy. The merge renames some of its cells, so cells
# are not matched by name.
def shape_counts(source, index, known):
    if index not in known:
        cell = source.cell(index)
        counts = {}
        for layer in source.layer_indexes():
            if cell.shapes(layer).size():
                info = source.get_info(layer)
                key = (info.layer, info.datatype)
                counts[key] = counts.get(key, 0) + cell.shapes(layer).size()
        for instance in cell.each_inst():
            copies = instance.size() if instance.is_regular_array() else 1
            for key, count in shape_counts(source, instance.cell_index, known).items():
                counts[key] = counts.get(key, 0) + copies * count
        known[index] = counts
    return known[index]


for item in blocks.split() if "blocks" in globals() else []:
    name, path = item.split("=", 1)
    source = pya.Layout()
    source.read(path)
    if layout.cell(name) is None or source.cell(name) is None:
        fail("block %s missing from %s or %s" % (name, gds, path))
    merged = shape_counts(layout, layout.cell(name).cell_index(), {})
    own = shape_counts(source, source.cell(name).cell_index(), {})
    for key in sorted(set(merged) | set(own)):
        if merged.get(key, 0) != own.get(key, 0):
            fail("block %s holds %d shapes on layer %d/%d here and %d in %s"
                 % (name, merged.get(key, 0), key[0], key[1], own.get(key, 0), path))
    if layout.cell(name).dbbox() != source.cell(name).dbbox():
        fail("block %s outline %s here and %s in %s" % (name, layout.cell(name).dbbox(), source.cell(name).dbbox(), path))
    print("gds: block %s, %d shapes on %d layers as in its own GDS" % (name, sum(own.values()), len(own)))

macros = ", ".join("%s %d" % (name, count) for name, count in sorted(masters.items()) if not name.startswith("sg13g2_"))
print("gds: ok, %s, %d masters, %d instances, macros and blocks: %s"
      % (design, len(masters), sum(masters.values()), macros or "none"))
