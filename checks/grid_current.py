#!/usr/bin/env python3
"""Current density of a level's supply grid against the kit's DC limits.

Reads the segment currents that sign-off's static IR analysis writes
(ir/NET.current.csv), the supply wiring of the final DEF and the technology
LEF. A wire segment's current is held against its layer's narrowest supply
wire, and a via's against the fewest cuts of any supply via on its cut layer,
so each figure is an upper bound. A layer that carries no supply wire of the
level's own, such as an SRAM's Metal4 supply pins, is held against the
narrowest supply pin shape in the macro LEFs given.

    grid_current.py LEVEL DEF TECH_LEF IR_FOLDER REPORT [MACRO_LEF ...]
"""
import csv
import re
import sys


def fail(message):
    print(f"grid current: FAIL, {message}")
    sys.exit(1)


def read_limits(tech_lef):
    """DCCURRENTDENSITY AVERAGE of each layer, mA per um or per cut."""
    limits = {}
    kinds = {}
    layer = None
    with open(tech_lef) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
            elif words[0] == "TYPE" and layer:
                kinds[layer] = words[1].rstrip(";")
            elif words[0] == "DCCURRENTDENSITY" and layer and len(words) > 2 and words[1] == "AVERAGE":
                limits[layer] = float(words[2].rstrip(";"))
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    if not limits:
        fail(f"no DCCURRENTDENSITY in {tech_lef}")
    return limits, kinds


def read_def(def_path, nets):
    """Narrowest supply wire of each routing layer, in um, and the fewest
    cuts of a supply via on each cut layer."""
    units = None
    via_cuts = {}
    widths = {}
    vias_used = set()
    with open(def_path) as channel:
        text = channel.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no UNITS in {def_path}")
    units = float(match.group(1))

    # Generated vias: cut layer and rows x columns
    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if vias:
        for entry in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            if name and layers:
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                via_cuts[name.group(1)] = (layers.group(2), cuts)

    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not special:
        fail(f"no SPECIALNETS in {def_path}")
    for entry in re.split(r"\n\s*- ", special.group(1))[1:]:
        net = entry.split()[0]
        if net not in nets:
            continue
        for layer, width in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)", entry):
            if int(width) > 0:
                value = int(width) / units
                widths[layer] = min(widths.get(layer, value), value)
        for line in entry.splitlines():
            match = re.search(r"\)\s+([A-Za-z]\S*)\s*;?\s*$", line)
            if match:
                vias_used.add(match.group(1))
    cuts = {}
    for via in vias_used:
        if via in via_cuts:
            layer, count = via_cuts[via]
            cuts[layer] = min(cuts.get(layer, count), count)
    if not widths:
        fail(f"no supply wires of {', '.join(nets)} in {def_path}")
    return widths, cuts


def read_macro_pins(lef_paths, widths):
    """Narrowest supply pin shape of each layer in the macro LEFs."""
    pins = {}
    for path in lef_paths:
        with open(path) as channel:
            text = channel.read()
        for pin in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
            if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            layer = None
            for line in pin.group(2).splitlines():
                words = line.replace(";", " ").split()
                if len(words) > 1 and words[0] == "LAYER":
                    layer = words[1]
                elif len(words) > 4 and words[0] == "RECT" and layer:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    value = min(abs(x2 - x1), abs(y2 - y1))
                    pins[layer] = min(pins.get(layer, value), value)
    for layer, value in pins.items():
        widths.setdefault(layer, value)


def cut_layer(lower, upper, kinds, order):
    """The cut layer between two routing layers, from the LEF's layer order."""
    first, second = sorted((order.index(lower), order.index(upper)))
    between = [name for name in order[first + 1:second] if kinds.get(name) == "CUT"]
    return between


def main():
    if len(sys.argv) < 6:
        fail("usage: grid_current.py LEVEL DEF TECH_LEF IR_FOLDER REPORT [MACRO_LEF ...]")
    level, def_path, tech_lef, ir_folder, report_path = sys.argv[1:6]
    limits, kinds = read_limits(tech_lef)
    order = []
    with open(tech_lef) as channel:
        for line in channel:
            words = line.split()
            if len(words) > 1 and words[0] == "LAYER" and words[1] not in order:
                order.append(words[1])

    nets = ["VDD", "VSS"]
    widths, cuts = read_def(def_path, nets)
    read_macro_pins(sys.argv[6:], widths)

    lines = []
    failures = 0
    for net in nets:
        path = f"{ir_folder}/{net}.current.csv"
        worst = {}
        count = 0
        try:
            with open(path) as channel:
                for row in csv.DictReader(channel):
                    try:
                        lower = row["Node0 Layer"]
                        upper = row["Node1 Layer"]
                        amps = abs(float(row["Current"]))
                    except (KeyError, ValueError):
                        fail(f"unreadable row in {path}: {row}")
                    count += 1
                    if lower == upper:
                        key = lower
                    else:
                        between = cut_layer(lower, upper, kinds, order)
                        if len(between) != 1:
                            fail(f"no single cut layer between {lower} and {upper} in {path}")
                        key = between[0]
                    worst[key] = max(worst.get(key, 0.0), amps)
        except FileNotFoundError:
            fail(f"no {path}")
        if count == 0:
            fail(f"{path} holds no segment")

        for layer in sorted(worst, key=order.index):
            milliamps = worst[layer] * 1e3
            if layer not in limits:
                fail(f"{layer} has no current limit in {tech_lef}")
            if kinds.get(layer) == "CUT":
                if layer not in cuts:
                    fail(f"no supply via of {net} on {layer} in {def_path}")
                density = milliamps / cuts[layer]
                unit = f"mA a cut, {cuts[layer]} cuts at least"
            else:
                if layer not in widths:
                    fail(f"no supply wire on {layer} in {def_path}")
                density = milliamps / widths[layer]
                unit = f"mA/um, {widths[layer]:.2f} um wide at least"
            ratio = density / limits[layer]
            ok = ratio <= 1.0
            failures += not ok
            lines.append(f"{'PASS' if ok else 'FAIL'} {level} {net} {layer:10s} worst {milliamps:8.4f} mA, "
                         f"{density:8.4f} {unit}, limit {limits[layer]:g}, {100 * ratio:6.2f}% of it")
    worst_line = max(lines, key=lambda line: float(line.split("%")[0].split()[-1]))
    lines.append(f"worst {level}: {worst_line.split(' ', 2)[2]}")
    with open(report_path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"grid current {level}: {'PASS' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)


main()
