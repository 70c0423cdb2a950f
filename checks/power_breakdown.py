#!/usr/bin/env python3
"""Power breakdown tables of one level from the data of power_breakdown.tcl.

    power_breakdown.py LEVEL DATA_FOLDER SIGNOFF_OUT REPORT
"""
import collections
import json
import os
import re
import sys

GROUP_LIMIT = 0.001
SIGNOFF_LIMIT = 0.005
SLACK_LIMIT = 0.010
LARGE_UNIT = 0.15

level = data_dir = signoff_out = report_path = None


def fail(reason):
    message = f"power breakdown {level}: FAIL, {reason}"
    if report_path:
        with open(report_path, "w") as channel:
            channel.write(message + "\n")
    print(message)
    sys.exit(1)


def rows(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    with open(path) as channel:
        return [line.rstrip("\n").split("\t") for line in channel if line.strip()]


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def table(header, body, out):
    """Plain text table, first column left, the rest right aligned."""
    lines = [header] + body
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(header))]
    for number, line in enumerate(lines):
        cells = [str(line[0]).ljust(widths[0])] + [str(value).rjust(widths[column + 1])
                                                   for column, value in enumerate(line[1:])]
        out.append("  ".join(cells).rstrip())
        if number == 0:
            out.append("  ".join("-" * width for width in widths))


def section(out, title, count):
    if not count:
        fail(f"the section '{title}' is empty")
    out.append("")
    out.append(title)
    out.append("=" * len(title))


# Names
# Hierarchy shows as '.' or '/' in the flattened names. A name without either
# is a cell that the flow added or that synthesis flattened out of its module
# (_12345_, rebuffer12, clkbuf_leaf_3_core_clk), except a partition or other
# instance of the level's own module (u_core0).
def parts(name):
    return re.split(r"[./]", name)


def is_named(name):
    return len(parts(name)) > 1 or re.match(r"[ug]_", name) is not None


def stem(part):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", part)) or part


def unit_of(name, depth):
    words = parts(name)
    if depth == 1 or len(words) == 1:
        return words[0]
    if len(words) >= 3:
        return f"{words[0]}.{words[1]}"
    return f"{words[0]}.{stem(words[1])}"


def main():
    global level, data_dir, signoff_out, report_path
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    level, data_dir, signoff_out, report_path = sys.argv[1:]

    # Inputs
    design = {row[0]: [float(value) for value in row[1:]] for row in rows(f"{data_dir}/design.tsv")}
    library = {row[0] for row in rows(f"{data_dir}/cells.tsv")}
    instances = {}
    for name, cell, kind, internal, switching, leakage, total in rows(f"{data_dir}/instances.tsv"):
        instances[name] = dict(cell=cell, kind=kind, internal=float(internal), switching=float(switching),
                               leakage=float(leakage), power=float(total))
    pins = collections.defaultdict(dict)
    driver = {}
    loads = collections.defaultdict(list)
    ports = {}
    port_rate = {}
    for name, pin, direction, net, density, duty, is_clock in rows(f"{data_dir}/pins.tsv"):
        record = dict(net=net, density=float(density), duty=float(duty), clock=is_clock == "1", direction=direction)
        if name == "-":
            ports[net] = pin
            port_rate[pin] = record["density"] / 2
            continue
        pins[name][pin] = record
        if direction == "output":
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))
    slack = {}
    for name, value in rows(f"{data_dir}/slack.tsv"):
        slack[name] = float(value)
    worst, signoff_worst = (float(value) for value in rows(f"{data_dir}/worst.tsv")[0])
    signoff_rows = rows(f"{signoff_out}/power/instances.tsv")[1:]
    signoff_cells = sum(float(row[5]) for row in signoff_rows)
    report_json = f"{signoff_out}/report.json"
    if not os.path.isfile(report_json):
        fail(f"missing {report_json}")
    with open(report_json) as channel:
        signoff_report = json.load(channel)

    def signoff_figure(key):
        found = []

        def walk(node):
            if isinstance(node, dict):
                for name, value in node.items():
                    if name == key and isinstance(value, (int, float)):
                        found.append(value)
                    walk(value)
            elif isinstance(node, list):
                for value in node:
                    walk(value)
        walk(signoff_report)
        return found[0] if found else None

    total = design["total"][3]
    instance_total = sum(record["power"] for record in instances.values())

    # Clock network
    # Each clock pin is followed back through buffers, inverters and clock
    # gates to its port. The cells passed on the way are the clock network,
    # and the first gate met is the one a register sits behind.
    def repeater(cell):
        return re.match(r"sg13g2_(buf|inv)_\d+$", cell) is not None

    sys.setrecursionlimit(10000)
    traced = {}

    def trace(net):
        """(nearest gate, root net, cells on the way) for a clock net."""
        if net in traced:
            return traced[net]
        traced[net] = (None, net, ())
        result = (None, net, ())
        if net in driver:
            name, pin = driver[net]
            record = instances[name]
            follow = "A" if repeater(record["cell"]) else "CLK" if record["kind"] == "gate" else None
            if follow and follow in pins[name]:
                gate, root, cells = trace(pins[name][follow]["net"])
                if record["kind"] == "gate":
                    gate = name
                result = (gate, root, cells + (name,))
        traced[net] = result
        return result

    clock_cells = {}
    behind = {}
    roots = {}
    sink_kinds = ("register", "gate", "sram", "partition")
    for name, record in instances.items():
        if record["kind"] not in sink_kinds:
            continue
        for pin, info in pins[name].items():
            if not info["clock"] or info["direction"] != "input":
                continue
            gate, root, cells = trace(info["net"])
            if root not in ports:
                continue
            root = ports[root]
            for cell in cells:
                if instances[cell]["kind"] == "gate":
                    clock_cells[cell] = cell
                else:
                    clock_cells[cell] = trace(pins[cell]["A"]["net"])[0]
            if record["kind"] == "register":
                behind[name] = gate
                roots[name] = root
    for name, record in instances.items():
        if record["kind"] == "gate":
            clock_cells.setdefault(name, name)
    if not behind:
        fail("no register clock pin traces back to a port")
    portless = sum(1 for record in instances.values() if record["kind"] == "register") - len(behind)

    # Groups
    def group_of(name, record):
        if name in clock_cells:
            return "clock network"
        return {"register": "registers", "sram": "SRAM macros", "partition": "partitions"}.get(record["kind"],
                                                                                              "combinational logic")

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, record in instances.items():
        if record["kind"] == "physical":
            continue
        figures = groups[group_of(name, record)]
        figures[0] += 1
        for index, key in enumerate(("internal", "switching", "leakage", "power")):
            figures[index + 1] += record[key]
    group_total = sum(figures[4] for figures in groups.values())

    # Units
    # Cells without a hierarchical name take the unit of the cells that they
    # drive, by majority, and where those are unknown too, of the cells that
    # drive them. The clock network stays a row of its own.
    unit = {}
    for name, record in instances.items():
        if record["kind"] == "physical":
            continue
        if name in clock_cells and not is_named(name):
            unit[name] = "(clock network)"
        elif is_named(name):
            unit[name] = unit_of(name, 2)
    pending = [name for name, record in instances.items() if record["kind"] != "physical" and name not in unit]
    attributed = set(pending)

    def vote(name, neighbours):
        counts = collections.Counter(unit[other] for other in neighbours
                                     if other in unit and unit[other] != "(clock network)")
        if counts:
            return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
        return None

    def fanout(name):
        return [other for info in pins[name].values() if info["direction"] == "output"
                for other, pin in loads.get(info["net"], ())]

    def fanin(name):
        return [driver[info["net"]][0] for info in pins[name].values()
                if info["direction"] == "input" and info["net"] in driver]

    for neighbours in (fanout, fanin):
        while pending:
            found = {}
            for name in pending:
                choice = vote(name, neighbours(name))
                if choice:
                    found[name] = choice
            if not found:
                break
            unit.update(found)
            pending = [name for name in pending if name not in found]
    for name in pending:
        unit[name] = "(unattributed)"

    out = []
    out.append(f"# {level}: power on sign-off's workload at the typical corner, from {signoff_out}")
    out.append(f"OpenSTA total {milliwatts(total)} mW, sum of instances {milliwatts(instance_total)} mW, "
               f"sum of groups {milliwatts(group_total)} mW, sign-off's instances.tsv {milliwatts(signoff_cells)} mW")
    level_total = signoff_figure("power_mw")
    partitions = [name for name, record in instances.items() if record["kind"] == "partition"]
    if partitions and level_total is not None:
        each = (level_total - total * 1e3) / len(partitions)
        out.append(f"Sign-off's level total {level_total:.3f} mW adds {len(partitions)} partitions of {each:.3f} mW "
                   "each, by their own sign-off, to the cells here.")

    # Units table
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    by_sub = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0, 0.0]))
    for name, key in unit.items():
        top = key.split(".")[0]
        power = instances[name]["power"]
        for figures in (by_unit[top], by_sub[top][key]):
            figures[0] += 1
            figures[1] += power
            if name in attributed:
                figures[2] += 1
                figures[3] += power
    section(out, "Power by unit", len(by_unit))
    out.append("Cells without a hierarchical name are counted with the unit that they drive (or, failing that, that")
    out.append("drives them); the last two columns show that share. Units above 15% of the level are split once more.")
    body = []
    for key, figures in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        body.append([key, figures[0], milliwatts(figures[1]), share(figures[1], total), figures[2], milliwatts(figures[3])])
        subs = by_sub[key]
        if figures[1] > LARGE_UNIT * total and len(subs) > 1:
            for sub, values in sorted(subs.items(), key=lambda item: -item[1][1])[:12]:
                body.append(["  " + sub, values[0], milliwatts(values[1]), share(values[1], total), values[2],
                             milliwatts(values[3])])
            if len(subs) > 12:
                rest = sorted(subs.items(), key=lambda item: -item[1][1])[12:]
                body.append([f"  {len(rest)} more", sum(values[0] for _, values in rest),
                             milliwatts(sum(values[1] for _, values in rest)),
                             share(sum(values[1] for _, values in rest), total),
                             sum(values[2] for _, values in rest), milliwatts(sum(values[3] for _, values in rest))])
    unit_total = sum(figures[1] for figures in by_unit.values())
    body.append(["total", sum(figures[0] for figures in by_unit.values()), milliwatts(unit_total),
                 share(unit_total, total), len(attributed), milliwatts(sum(instances[name]["power"] for name in attributed))])
    table(["unit", "cells", "mW", "share", "attributed cells", "attributed mW"], body, out)
    if partitions:
        out.append("A partition's row holds only the cells here that drive it; its own power is its sign-off figure.")

    # Groups table
    section(out, "Power by group", len(groups))
    out.append("Clock network: buffers, inverters and clock gates between a clock port and the clock pins.")
    body = []
    for key in ("clock network", "registers", "combinational logic", "SRAM macros", "partitions"):
        if key not in groups:
            continue
        count, internal, switching, leakage, power = groups[key]
        body.append([key, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(power),
                     share(power, total)])
    body.append(["sum", sum(figures[0] for figures in groups.values()),
                 *(milliwatts(sum(figures[index] for figures in groups.values())) for index in range(1, 5)),
                 share(group_total, total)])
    body.append(["OpenSTA total", "", *(milliwatts(value) for value in design["total"]), ""])
    table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], body, out)
    comparison = []
    for ours, theirs in (("clock network", "clock"), ("registers", "sequential"),
                         ("combinational logic", "combinational"), ("SRAM macros", "macro")):
        figure = signoff_figure(f"{theirs}_power_mw")
        comparison.append(f"{theirs} {figure:.3f}" if figure is not None else f"{theirs} -")
    out.append("Sign-off's groups (mW, its macro group holding the partitions too): " + ", ".join(comparison))

    # Clock gates
    clock_rate = {name: port_rate[root] for name, root in roots.items()}
    gates = [name for name, record in instances.items() if record["kind"] == "gate"]
    registers_behind = collections.Counter(gate for gate in behind.values() if gate)
    tree_power = collections.defaultdict(float)
    for name, gate in clock_cells.items():
        if gate and name != gate:
            tree_power[gate] += instances[name]["power"]
    register_power = collections.defaultdict(float)
    for name, gate in behind.items():
        if gate:
            register_power[gate] += instances[name]["power"]
    gate_rows = []
    for gate in gates:
        info = pins[gate]
        if "GATE" not in info or "CLK" not in info or "GCLK" not in info:
            fail(f"clock gate {gate} lacks a connected GATE, CLK or GCLK pin")
        pulses = info["GCLK"]["density"] / info["CLK"]["density"] if info["CLK"]["density"] else 0.0
        gate_rows.append([gate, info["GATE"]["duty"], pulses, registers_behind[gate],
                          instances[gate]["power"] + tree_power[gate] + register_power[gate]])
    section(out, "Clock gates", len(gate_rows))
    out.append("Enable duty is the static probability of GATE; pulses is GCLK's toggle rate over CLK's. Power is the")
    out.append("gate's own, its buffers' and its registers'.")
    body = [[row[0], f"{row[1]:.3f}", f"{row[2]:.3f}", row[3], milliwatts(row[4])]
            for row in sorted(gate_rows, key=lambda row: (-row[1], row[0]))]
    table(["gate", "enable duty", "pulses per cycle", "registers", "mW"], body, out)
    out.append(f"{len(gate_rows)} gates hold {sum(registers_behind.values())} of {len(behind)} registers.")

    # Ungated registers
    ungated = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0])
    for name, gate in behind.items():
        if gate:
            continue
        q_pin = pins[name].get("Q") or pins[name].get("Q_N")
        changes = q_pin["density"] / clock_rate[name] if q_pin and clock_rate[name] else 0.0
        figures = ungated[unit_of(name, 1)]
        figures[0] += 1
        figures[1] += instances[name]["power"]
        figures[2] += changes
        figures[3] += changes == 0.0
        figures[4] += re.search(r"\$_S?DFFE_", name) is not None
    gated_changes = [pins[name]["Q"]["density"] / clock_rate[name] for name, gate in behind.items()
                     if gate and "Q" in pins[name] and clock_rate[name]]
    section(out, "Registers behind no clock gate", len(ungated))
    out.append("Data changes are Q's transitions per cycle of the register's clock, at its port's rate,")
    out.append("averaged over the unit's registers; a register that never changed counts as idle. Enabled counts")
    out.append("those whose synthesized name marks a load enable ($_DFFE_, $_SDFFE_), which a clock gate could take.")
    body = []
    for key, (count, power, changes, idle, enabled) in sorted(ungated.items(), key=lambda item: -item[1][1]):
        body.append([key, count, milliwatts(power), f"{changes / count:.4f}", idle, enabled])
    count = sum(figures[0] for figures in ungated.values())
    body.append(["total", count, milliwatts(sum(figures[1] for figures in ungated.values())),
                 f"{sum(figures[2] for figures in ungated.values()) / count:.4f}",
                 sum(figures[3] for figures in ungated.values()), sum(figures[4] for figures in ungated.values())])
    table(["unit", "registers", "mW", "data changes per cycle", "idle", "enabled"], body, out)
    if gated_changes:
        out.append(f"For comparison, the {len(gated_changes)} gated registers change on "
                   f"{sum(gated_changes) / len(gated_changes):.4f} of all clock cycles.")
    clock_ports = collections.Counter(roots[name] for name, gate in behind.items() if not gate)
    out.append("Ungated registers by clock port: " + ", ".join(f"{port} {number}" for port, number in sorted(clock_ports.items())))
    if portless:
        out.append(f"{portless} registers have a clock pin that traces back to no port and are left out above.")

    # SRAMs
    srams = [name for name, record in instances.items() if record["kind"] == "sram"]
    section(out, "SRAM macros", len(srams))
    out.append("Duties are fractions of clock cycles. Only each pin's own probability is known, so read and write")
    out.append("duty are bounds: P(A_MEN and A_WEN) lies between max(0, P(A_MEN) + P(A_WEN) - 1) and")
    out.append("min(P(A_MEN), P(A_WEN)), and likewise with A_REN.")
    body = []
    for name in sorted(srams):
        info = pins[name]
        for pin in ("A_CLK", "A_MEN", "A_WEN", "A_REN"):
            if pin not in info:
                fail(f"SRAM {name} has no connected {pin}")
        cycles = info["A_CLK"]["density"] / 2
        enable, write, read = (info[pin]["duty"] for pin in ("A_MEN", "A_WEN", "A_REN"))

        def bound(first, second):
            return f"{max(0.0, first + second - 1):.3f}-{min(first, second):.3f}"
        body.append([name, instances[name]["cell"].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                     milliwatts(instances[name]["power"]), f"{cycles / 1e6:.1f}", f"{enable:.3f}",
                     f"{info['A_MEN']['density'] / cycles:.4f}" if cycles else "-", f"{write:.3f}", f"{read:.3f}",
                     bound(enable, read), bound(enable, write)])
    table(["SRAM", "size", "mW", "clock MHz", "A_MEN duty", "A_MEN toggles per cycle", "A_WEN", "A_REN",
           "read duty", "write duty"], body, out)

    # Upsized cells
    # A cell is upsized when its library holds the same function at a lower
    # drive strength. Its worst setup slack is that of its outputs at the
    # slow corner.
    smallest = {}
    for cell in library:
        match = re.match(r"(.*)_(\d+)$", cell)
        if match:
            base, drive = match.group(1), int(match.group(2))
            smallest[base] = min(drive, smallest.get(base, drive))

    def upsized(cell):
        match = re.match(r"(.*)_(\d+)$", cell)
        return match is not None and match.group(1) in smallest and int(match.group(2)) > smallest[match.group(1)]

    bins = (("over 1 ns", lambda value: value > 1.0), ("0.5 to 1 ns", lambda value: 0.5 <= value <= 1.0),
            ("under 0.5 ns", lambda value: value < 0.5))
    binned = collections.OrderedDict((label, [0, 0.0, collections.Counter()]) for label, _ in bins)
    binned["unconstrained"] = [0, 0.0, collections.Counter()]
    clock_upsized = collections.defaultdict(lambda: [0, 0.0])
    roomy = []
    for name, record in instances.items():
        if record["kind"] in ("physical", "sram", "partition") or not upsized(record["cell"]):
            continue
        if name in clock_cells:
            figures = clock_upsized[record["cell"]]
            figures[0] += 1
            figures[1] += record["power"]
            continue
        if name not in slack:
            fail(f"no slack for {name}")
        value = slack[name]
        label = "unconstrained" if value == float("inf") else next(label for label, test in bins if test(value))
        figures = binned[label]
        figures[0] += 1
        figures[1] += record["power"]
        figures[2][record["cell"]] += 1
        if label == "over 1 ns":
            roomy.append((record["power"], name, record["cell"], value))
    section(out, "Upsized cells by worst setup slack at the slow corner", sum(figures[0] for figures in binned.values()))
    out.append(f"Functional mode, sign-off's slow parasitics and the level's SDC. Worst slack here {worst:.4f} ns, "
               f"sign-off's {signoff_worst:.4f} ns.")
    body = []
    for label, (count, power, cells) in binned.items():
        common = ", ".join(f"{cell.replace('sg13g2_', '')} {number}" for cell, number in cells.most_common(4))
        body.append([label, count, milliwatts(power), common])
    table(["worst slack", "cells", "mW", "commonest"], body, out)
    out.append("Upsized cells with over 1 ns, the ten of most power:")
    body = [[name, cell, f"{value:.3f}", milliwatts(power)] for power, name, cell, value in sorted(roomy, reverse=True)[:10]]
    table(["cell", "type", "slack ns", "mW"], body, out)
    out.append("Upsized clock network cells, not binned by slack:")
    body = [[cell, count, milliwatts(power)] for cell, (count, power) in
            sorted(clock_upsized.items(), key=lambda item: -item[1][1])]
    body.append(["total", sum(figures[0] for figures in clock_upsized.values()),
                 milliwatts(sum(figures[1] for figures in clock_upsized.values()))])
    table(["cell", "count", "mW"], body, out)

    # Verdict
    failures = []
    if abs(group_total - total) > GROUP_LIMIT * total:
        failures.append(f"the groups sum to {milliwatts(group_total)} mW against OpenSTA's {milliwatts(total)} mW")
    if abs(unit_total - total) > GROUP_LIMIT * total:
        failures.append(f"the units sum to {milliwatts(unit_total)} mW against OpenSTA's {milliwatts(total)} mW")
    if abs(total - signoff_cells) > SIGNOFF_LIMIT * signoff_cells:
        failures.append(f"OpenSTA's {milliwatts(total)} mW differs from sign-off's instances.tsv "
                        f"{milliwatts(signoff_cells)} mW by more than {SIGNOFF_LIMIT:.1%}")
    if abs(worst - signoff_worst) > SLACK_LIMIT:
        failures.append(f"worst setup slack {worst:.4f} ns differs from sign-off's {signoff_worst:.4f} ns")
    if failures:
        fail("; ".join(failures))
    out.append("")
    out.append(f"power breakdown {level}: PASS, OpenSTA {milliwatts(total)} mW, groups {milliwatts(group_total)} mW, "
               f"units {milliwatts(unit_total)} mW, sign-off's instances {milliwatts(signoff_cells)} mW")
    with open(report_path + ".new", "w") as channel:
        channel.write("\n".join(out) + "\n")
    os.replace(report_path + ".new", report_path)
    print(out[-1])


if __name__ == "__main__":
    main()
