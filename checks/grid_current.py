#!/usr/bin/env python3
"""Current density of a level's supply grid against the kit's DC limits.

Reads the segment currents that sign-off's static IR analysis writes
(ir/NET.current.csv), the supply wiring of the final DEF and the technology
LEF. A wire segment's current is held against its layer's narrowest supply
wire, and a via's against the fewest cuts of any supply via on its cut layer,
so each figure is an upper bound. A layer that carries no supply wire of the
level's own, such as an SRAM's Metal4 supply pins, is held against the
narrowest supply pin shape in the macro LEFs given.

Sign-off feeds the level's supply pins as ideal sources, so their own
segments carry no current in its output. Each pin strap's current is built
instead from the via currents under it, fed at its ends on the edges that
--feed names, or without --feed bounded by the strap's whole load.

    grid_current.py [--feed EDGE,...] LEVEL DEF TECH_LEF IR_FOLDER REPORT [MACRO_LEF ...]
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
    straps = read_pins(text, nets, units, def_path)

    cuts = {}
    for via in vias_used:
        if via in via_cuts:
            layer, count = via_cuts[via]
            cuts[layer] = min(cuts.get(layer, count), count)
    if not widths:
        fail(f"no supply wires of {', '.join(nets)} in {def_path}")
    return widths, cuts, straps


def read_pins(text, nets, units, def_path):
    """Supply pin shapes of each net, as (layer, x1, y1, x2, y2) in um."""
    straps = {net: [] for net in nets}
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not pins:
        fail(f"no PINS in {def_path}")
    for entry in re.split(r"\n\s*- ", pins.group(1))[1:]:
        net = re.search(r"\+ NET (\S+)", entry)
        if not net or net.group(1) not in nets:
            continue
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not shapes:
                continue
            if not place:
                fail(f"unplaced supply pin of {net.group(1)} in {def_path}")
            if place.group(3) != "N":
                fail(f"supply pin of {net.group(1)} in {def_path} has orientation {place.group(3)}, only N is read")
            dx, dy = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in shapes:
                straps[net.group(1)].append((layer, (int(x1) + dx) / units, (int(y1) + dy) / units,
                                             (int(x2) + dx) / units, (int(y2) + dy) / units))
    for net in nets:
        if not straps[net]:
            fail(f"no supply pin of {net} in {def_path}, so the feed of its grid is unknown")
    return straps


def strap_currents(net, straps, loads, feed_edges, path):
    """Worst current of each pin strap, in A, with its width, where and how it is fed."""
    results = []
    for layer in sorted({strap[0] for strap in straps}):
        shapes = [strap[1:] for strap in straps if strap[0] == layer]
        for index, (x1, y1, x2, y2) in enumerate(shapes):
            across = x2 - x1 >= y2 - y1
            start, end = (x1, x2) if across else (y1, y2)
            width = (y2 - y1) if across else (x2 - x1)
            where = f"{'y' if across else 'x'} = {(y1 if across else x1):.2f} um"
            strap_loads = sorted((position, amps) for key, position, amps in loads if key == (layer, index))
            if not any(amps for _, amps in strap_loads):
                fail(f"{net} strap on {layer} at {where} draws no current through the vias under it in {path}, "
                     "so its current is not known")

            # Feeds: strap ends flush with the outermost end of the net's straps on a named edge
            same = [shape for shape in shapes if (shape[2] - shape[0] >= shape[3] - shape[1]) == across]
            low_edge, high_edge = ("west", "east") if across else ("south", "north")
            feeds = []
            if low_edge in feed_edges and abs(start - min(shape[0 if across else 1] for shape in same)) < 1e-3:
                feeds.append((start, low_edge))
            if high_edge in feed_edges and abs(end - max(shape[2 if across else 3] for shape in same)) < 1e-3:
                feeds.append((end, high_edge))

            if not feed_edges:
                amps = sum(abs(value) for _, value in strap_loads)
                how = "with its feed unknown, so its whole load as a bound"
            elif not feeds:
                fail(f"{net} strap on {layer} at {where} has no end on the {' or '.join(feed_edges)} edge, "
                     "so its current was not computed")
            elif len(feeds) == 1:
                amps = abs(sum(value for _, value in strap_loads))
                how = f"fed at its {feeds[0][1]} end"
            else:
                # Two feeds at one voltage share each load in inverse ratio to its distance from them
                length = end - start
                current = sum(value * (end - position) / length for position, value in strap_loads)
                amps = abs(current)
                for _, value in strap_loads:
                    current -= value
                    amps = max(amps, abs(current))
                how = f"fed at its {feeds[0][1]} and {feeds[1][1]} ends"
            results.append((layer, amps, width, where, how))
    return results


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
    arguments = sys.argv[1:]
    feed_edges = []
    if "--feed" in arguments:
        index = arguments.index("--feed")
        if index + 1 >= len(arguments):
            fail("--feed needs a list of edges")
        feed_edges = arguments[index + 1].split(",")
        del arguments[index:index + 2]
        for edge in feed_edges:
            if edge not in ("west", "east", "south", "north"):
                fail(f"unknown edge {edge} in --feed")
    if len(arguments) < 5:
        fail("usage: grid_current.py [--feed EDGE,...] LEVEL DEF TECH_LEF IR_FOLDER REPORT [MACRO_LEF ...]")
    level, def_path, tech_lef, ir_folder, report_path = arguments[:5]
    limits, kinds = read_limits(tech_lef)
    order = []
    with open(tech_lef) as channel:
        for line in channel:
            words = line.split()
            if len(words) > 1 and words[0] == "LAYER" and words[1] not in order:
                order.append(words[1])

    nets = ["VDD", "VSS"]
    widths, cuts, straps = read_def(def_path, nets)
    read_macro_pins(arguments[5:], widths)

    lines = []
    failures = 0
    for net in nets:
        path = f"{ir_folder}/{net}.current.csv"
        worst = {}
        count = 0
        shapes = {}
        for strap in straps[net]:
            shapes.setdefault(strap[0], []).append(strap[1:])
        loads = []
        try:
            with open(path) as channel:
                for row in csv.DictReader(channel):
                    try:
                        lower = row["Node0 Layer"]
                        upper = row["Node1 Layer"]
                        amps = abs(float(row["Current"]))
                        nodes = [(lower, float(row["Node0 X location"]), float(row["Node0 Y location"])),
                                 (upper, float(row["Node1 X location"]), float(row["Node1 Y location"]))]
                    except (KeyError, ValueError, TypeError):
                        fail(f"unreadable row in {path}: {row}")
                    count += 1

                    # Via onto a pin strap: a load of that strap at the pin node
                    if (lower in shapes) != (upper in shapes):
                        layer, x, y = nodes[0] if lower in shapes else nodes[1]
                        sign = -1.0 if lower in shapes else 1.0
                        inside = [index for index, (x1, y1, x2, y2) in enumerate(shapes[layer])
                                  if x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3]
                        if not inside:
                            fail(f"via onto {layer} at ({x}, {y}) in {path} lies on no supply pin of {net}")
                        left, bottom, right, top = shapes[layer][inside[0]]
                        position = x if right - left >= top - bottom else y
                        loads.append(((layer, inside[0]), position, sign * float(row["Current"])))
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

        pinned = {}
        for layer, amps, width, where, how in strap_currents(net, straps[net], loads, feed_edges, path):
            if layer not in pinned or amps / width > pinned[layer][0] / pinned[layer][1]:
                pinned[layer] = (amps, width, where, how)
        for layer in pinned:
            worst.setdefault(layer, 0.0)

        for layer in sorted(worst, key=order.index):
            milliamps = worst[layer] * 1e3
            if layer not in limits:
                fail(f"{layer} has no current limit in {tech_lef}")
            if layer in pinned and pinned[layer][0] / pinned[layer][1] >= worst[layer] / widths.get(layer, 1e-9):
                amps, width, where, how = pinned[layer]
                milliamps = amps * 1e3
                density = milliamps / width
                unit = f"mA/um, {width:.2f} um wide"
                strap = f", strap at {where} {how}"
            elif kinds.get(layer) == "CUT":
                if layer not in cuts:
                    fail(f"no supply via of {net} on {layer} in {def_path}")
                density = milliamps / cuts[layer]
                unit = f"mA a cut, {cuts[layer]} cuts at least"
                strap = ""
            else:
                if layer not in widths:
                    fail(f"no supply wire on {layer} in {def_path}")
                density = milliamps / widths[layer]
                unit = f"mA/um, {widths[layer]:.2f} um wide at least"
                strap = ""
            ratio = density / limits[layer]
            ok = ratio <= 1.0
            failures += not ok
            lines.append(f"{'PASS' if ok else 'FAIL'} {level} {net} {layer:10s} worst {milliamps:8.4f} mA, "
                         f"{density:8.4f} {unit}, limit {limits[layer]:g}, {100 * ratio:6.2f}% of it{strap}")
    worst_line = max(lines, key=lambda line: float(line.split("%")[0].split()[-1]))
    lines.append(f"worst {level}: {worst_line.split(' ', 2)[2]}")
    with open(report_path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"grid current {level}: {'PASS' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)


main()
