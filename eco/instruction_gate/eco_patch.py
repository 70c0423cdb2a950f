#!/usr/bin/env python3
"""Functional ECO patch: the logic that differs between two syntheses, mapped onto a routed netlist.

The old and new synthesized netlists are compared endpoint by endpoint (register, clock gate
and macro inputs, output ports), with registers, macros and inputs as cut points that match by
name. Each endpoint whose function changed gets the new netlist's fan-in cone, cut at every net
whose function the routed netlist already has. The patch lists the cells to add, the endpoint
pins to move and the routed netlist's gates that are left with no load.

Functions are compared by bit-parallel simulation from the same random cut-point values on both
sides, so a match is a strong hint, not a proof: the patched layout's netlist is proved equal to
the new synthesis afterwards.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 64
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


# Liberty: cell pins, directions and functions
def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.!\[\]\'$]+|[{}();:,]', text)
        cell = None
        stack = []
        index = 0
        pending = None
        while index < len(tokens):
            token = tokens[index]
            if token == "{":
                stack.append(pending)
                if pending and pending[0] == "cell":
                    cell = {"pins": {}, "sequential": False}
                    cells[pending[1]] = cell
                pending = None
            elif token == "}":
                group = stack.pop()
                if group and group[0] == "cell":
                    cell = None
            elif index + 1 < len(tokens) and tokens[index + 1] == "(" and token not in ("{", "}"):
                close = tokens.index(")", index)
                argument = " ".join(t.strip('"') for t in tokens[index + 2:close] if t != ",")
                pending = (token, argument)
                index = close
            elif index + 1 < len(tokens) and tokens[index + 1] == ":":
                value = tokens[index + 2].strip('"')
                group = stack[-1] if stack else None
                if cell is not None and group and group[0] in ("pin", "bus"):
                    pin = cell["pins"].setdefault(group[1], {})
                    if token in ("direction", "function", "state_function", "bus_type"):
                        pin[token] = value
                index += 2
            if cell is not None and pending and pending[0] in ("ff", "latch", "statetable", "memory"):
                cell["sequential"] = True
            if cell is not None and token == "clock_gating_integrated_cell":
                cell["sequential"] = cell["clock_gate"] = True
            if cell is not None and pending and pending[0] == "bus":
                cell["pins"].setdefault(pending[1], {})["bus"] = True
            index += 1
        for name, cell in cells.items():
            if any(p.get("bus") for p in cell["pins"].values()):
                cell["sequential"] = True
            if any("state_function" in p for p in cell["pins"].values()):
                cell["sequential"] = True
    return cells


def compile_function(text):
    """A Liberty function as Python source over a dict v of arrays."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&|^*+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = f"(~{primary()})"
        elif token == "(":
            node = expression()
            take()
        elif token == "0":
            node = "Z"
        elif token == "1":
            node = "O"
        else:
            node = f"v['{token}']"
        while peek() == "'":
            take()
            node = f"(~{node})"
        return node

    def conjunction():
        node = primary()
        while peek() is not None and (peek() in ("&", "*") or peek() == "!" or peek() == "("
                                      or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("&", "*"):
                take()
            node = f"({node} & {primary()})"
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = f"({node} ^ {conjunction()})"
        return node

    def expression():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = f"({node} | {exclusive()})"
        return node

    source = expression()
    return eval(f"lambda v, Z, O: {source}")


# Structural Verilog
def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [p.strip() for p in parts if p.strip()]


IDENT = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+" + IDENT + r"\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
        name, body = clean(match.group(1)), match.group(3)
        module = {"ports": {}, "ranges": {}, "instances": [], "assigns": [], "order": []}
        statements = body.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$",
                                    statement, flags=re.S)
            if declaration:
                kind = declaration.group(1)
                for item in split_top(declaration.group(5)):
                    item = clean(item)
                    if declaration.group(2):
                        module["ranges"][item] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind != "wire":
                        module["ports"][item] = kind
                        module["order"].append(item)
                continue
            assign = re.match(r"assign\s+(.*?)=(.*)$", statement, flags=re.S)
            if assign:
                module["assigns"].append((assign.group(1).strip(), assign.group(2).strip()))
                continue
            instance = re.match(IDENT + r"\s+" + IDENT + r"\s*\((.*)\)\s*$", statement, flags=re.S)
            if instance:
                connections = {}
                for item in split_top(instance.group(3)):
                    pin = re.match(r"\.\s*" + IDENT + r"\s*\((.*)\)\s*$", item, flags=re.S)
                    if pin:
                        connections[clean(pin.group(1))] = pin.group(2).strip()
                module["instances"].append((clean(instance.group(1)), clean(instance.group(2)), connections))
                continue
            raise SystemExit(f"eco patch: FAIL, unparsed statement in {path}: {statement[:120]}")
        modules[name] = module
    return modules


def expand(expression, ranges):
    """Bits of a connection, most significant first: net names or constants '0'/'1'."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, ranges))
        return bits
    constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    select = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]$", expression)
    if select:
        name = clean(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    name = clean(expression)
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


class Netlist:
    """A flat netlist: instances with pin-to-net maps, ports and net aliases."""

    def __init__(self, path, top, cells):
        modules = read_verilog(path)
        if top not in modules:
            raise SystemExit(f"eco patch: FAIL, no module {top} in {path}")
        self.cells = cells
        self.instances = {}
        self.inputs, self.outputs = [], []
        self.parent = {}
        self.bus_pins = {}
        module = modules[top]
        for port in module["order"]:
            bits = expand(port, module["ranges"])
            (self.inputs if module["ports"][port] == "input" else self.outputs).extend(bits)
        self.flatten(modules, top, "", {})
        self.resolve()

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first in ("0", "1"):
                first, second = second, first
            self.parent[first] = second

    def pin_bits(self, master, pin, width):
        cell = self.cells.get(master)
        if width == 1 and not (cell and cell["pins"].get(pin, {}).get("bus")):
            return [pin]
        return [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]

    def flatten(self, modules, name, prefix, bindings):
        module = modules[name]

        def local(net):
            if net in ("0", "1"):
                return net
            return bindings.get(net, prefix + net)

        for target, source in module["assigns"]:
            for left, right in zip(expand(target, module["ranges"]), expand(source, module["ranges"])):
                self.join(local(left), local(right))
        for master, instance, connections in module["instances"]:
            path = prefix + instance
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, expression in connections.items():
                    outer = [local(bit) for bit in expand(expression, module["ranges"])]
                    for bit, net in zip(expand(pin, child["ranges"]), outer):
                        inner[bit] = net
                self.flatten(modules, master, path + "/", inner)
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = [local(bit) for bit in expand(expression, module["ranges"])]
                for pin_bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                    pins[pin_bit] = net
            self.instances[path] = (master, pins)

    def resolve(self):
        self.instances = {name: (master, {pin: self.find(net) for pin, net in pins.items()})
                          for name, (master, pins) in self.instances.items()}
        self.inputs = [self.find(net) for net in self.inputs]
        self.outputs_net = {port: self.find(port) for port in self.outputs}
        self.driver, self.loads = {}, defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, net in self.outputs_net.items():
            self.loads[net].append(("", port))

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"eco patch: FAIL, no Liberty view of {master}")
        base = pin.split("[")[0]
        entry = cell["pins"].get(pin) or cell["pins"].get(base)
        if entry is None or "direction" not in entry:
            raise SystemExit(f"eco patch: FAIL, no direction for {master}/{pin}")
        return entry["direction"]

    def is_source(self, master):
        return self.cells[master]["sequential"]


def random_words(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2 ** 64, size=WORDS, dtype=np.uint64)


class Simulator:
    """Net values of one netlist, from cut-point values keyed by instance and port name."""

    ZERO = np.zeros(WORDS, dtype=np.uint64)
    ALL = np.full(WORDS, ONES, dtype=np.uint64)

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {"0": self.ZERO, "1": self.ALL}
        for net in netlist.inputs:
            self.values[net] = random_words("port:" + net)

    def source_value(self, name, pin):
        return random_words(f"cell:{name}/{pin}")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.values[current] = random_words("floating:" + current)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            if self.netlist.is_source(master) or (master, pin) not in self.functions:
                self.values[current] = self.source_value(name, pin)
                stack.pop()
                continue
            function, inputs = self.functions[(master, pin)]
            missing = [pins[i] for i in inputs if i in pins and pins[i] not in self.values]
            unconnected = [i for i in inputs if i not in pins]
            if unconnected:
                raise SystemExit(f"eco patch: FAIL, {name} has no net on {unconnected}")
            if missing:
                stack.extend(missing)
                continue
            arguments = {i: self.values[pins[i]] for i in inputs}
            self.values[current] = function(arguments, self.ZERO, self.ALL) & ONES
            stack.pop()
        return self.values[net]


def cell_functions(cells):
    functions = {}
    for master, cell in cells.items():
        if cell["sequential"]:
            continue
        for pin, entry in cell["pins"].items():
            if entry.get("direction") == "output" and "function" in entry:
                inputs = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", entry["function"])))
                functions[(master, pin)] = (compile_function(entry["function"]), inputs)
    return functions


def endpoints(netlist):
    """Input pins of cut-point cells and the output ports."""
    points = []
    for name, (master, pins) in netlist.instances.items():
        if netlist.is_source(master):
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input":
                    points.append(((name, pin), net))
    for port, net in netlist.outputs_net.items():
        points.append((("", port), net))
    return points


def match_clock_gates(old, new):
    """Synthesis numbers the clock gates that it infers, so the new netlist's gates take the
    old names of the gates that drive the same registers."""
    def sinks(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            if netlist.cells[master].get("clock_gate"):
                outputs = [net for pin, net in pins.items() if netlist.direction(master, pin) == "output"]
                found[name] = tuple(sorted(load for net in outputs for load, _ in netlist.loads[net]))
        return found

    old_by_sinks = {key: name for name, key in sinks(old).items()}
    renames = {}
    for name, key in sinks(new).items():
        if key in old_by_sinks and old_by_sinks[key] != name:
            renames[name] = old_by_sinks[key]
    if renames:
        new.instances = {renames.get(name, name): item for name, item in new.instances.items()}
        new.resolve()
    return renames


def signature(words):
    return words.tobytes()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--old-synth", required=True, help="synthesized netlist of the start's RTL")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--layout", required=True, help="the start layout's netlist")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--patch", required=True, help="Tcl lists for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.lib)
    functions = cell_functions(cells)
    old = Netlist(arguments.old_synth, arguments.top, cells)
    new = Netlist(arguments.new_synth, arguments.top, cells)
    renamed = match_clock_gates(old, new)
    layout = Netlist(arguments.layout, arguments.top, cells)
    old_values, new_values, layout_values = (Simulator(n, functions) for n in (old, new, layout))

    # Endpoints whose function changed between the two syntheses
    old_points = dict(endpoints(old))
    changed, added = [], []
    for point, net in endpoints(new):
        if point not in old_points:
            added.append(point)
        elif signature(new_values.value(net)) != signature(old_values.value(old_points[point])):
            changed.append(point)
    removed = sorted(set(old_points) - {point for point, _ in endpoints(new)})
    if added or removed:
        raise SystemExit(f"eco patch: FAIL, cut points differ between the syntheses: added {added[:8]}, "
                         f"removed {removed[:8]}; a register or macro change needs a new layout")

    # Nets of the layout by function
    by_function = defaultdict(list)
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            if layout.direction(master, pin) == "output":
                by_function[signature(layout_values.value(net))].append(net)
    for net in layout.inputs:
        by_function[signature(layout_values.value(net))].append(net)
    tie_nets = {net for net, (name, pin) in layout.driver.items()
                if cells[layout.instances[name][0]]["pins"].get(pin, {}).get("function") in ("0", "1")}

    def layout_net_for(words):
        key = signature(words)
        constant = not words.any() or (words == ONES).all()
        candidates = [net for net in by_function.get(key, []) if not constant or net in tie_nets]
        if not candidates:
            return None
        sources = [net for net in candidates if net in layout.inputs
                   or layout.is_source(layout.instances[layout.driver[net][0]][0])]
        pool = sources or candidates
        return min(pool, key=lambda net: (len(layout.loads[net]), net))

    # The new cone of each changed endpoint, cut at nets that the layout has
    mapping, new_cells, new_nets = {}, [], []

    def place_net(net):
        if net in mapping:
            return mapping[net]
        found = layout_net_for(new_values.value(net))
        if found is not None:
            mapping[net] = ("old", found)
            return mapping[net]
        if net not in new.driver:
            raise SystemExit(f"eco patch: FAIL, net {net} of the new netlist has no driver and no match")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        if new.is_source(master):
            raise SystemExit(f"eco patch: FAIL, cut point {name} of the new netlist has no match in the layout")
        created = arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
        mapping[net] = ("new", created)
        new_nets.append(created)
        connections = {}
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                continue
            connections[input_pin] = place_net(input_net)
        connections[pin] = ("new", created)
        new_cells.append((arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name), master, connections, name))
        return mapping[net]

    moves = []
    for point in changed:
        name, pin = point
        new_net = new.instances[name][1][pin] if name else new.outputs_net[pin]
        target = place_net(new_net)
        if name:
            if name not in layout.instances:
                raise SystemExit(f"eco patch: FAIL, endpoint {name} is not in the layout")
            old_net = layout.instances[name][1].get(pin)
        else:
            old_net = layout.outputs_net[pin]
        moves.append((name, pin, old_net, target))

    # Gates of the layout left with no load once the endpoints move
    loads = {net: list(items) for net, items in layout.loads.items()}
    for name, pin, old_net, target in moves:
        loads[old_net] = [item for item in loads.get(old_net, []) if item != (name, pin)]
    used = {net for _, _, connections, _ in new_cells for kind, net in connections.values() if kind == "old"}
    used |= {target[1] for _, _, _, target in moves if target[0] == "old"}
    dead = []
    queue = [old_net for _, _, old_net, _ in moves]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in used or net not in layout.driver:
            continue
        name, _ = layout.driver[net]
        master, pins = layout.instances[name]
        if layout.is_source(master) or name in dead:
            continue
        outputs = [n for p, n in pins.items() if layout.direction(master, p) == "output"]
        if any(loads.get(n) or n in used for n in outputs):
            continue
        dead.append(name)
        for p, n in pins.items():
            if layout.direction(master, p) == "input":
                loads[n] = [item for item in loads.get(n, []) if item[0] != name]
                queue.append(n)

    # The patched layout, simulated again, must give the new endpoints' values
    check = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items() if name not in dead}
    for cell_name, master, connections, _ in new_cells:
        check[cell_name] = (master, {pin: net for pin, (kind, net) in connections.items()})
    for name, pin, old_net, target in moves:
        if name:
            check[name][1][pin] = target[1]
    patched = Netlist.__new__(Netlist)
    patched.cells, patched.instances, patched.inputs = cells, check, layout.inputs
    patched.outputs = layout.outputs
    patched.outputs_net = dict(layout.outputs_net)
    for name, pin, old_net, target in moves:
        if not name:
            patched.outputs_net[pin] = target[1]
    patched.driver, patched.loads = {}, defaultdict(list)
    for name, (master, pins) in check.items():
        for pin, net in pins.items():
            if patched.direction(master, pin) == "output":
                patched.driver[net] = (name, pin)
    # Where the start layout differs from its synthesis (scan, tied test enables), the patched
    # layout must keep the start layout's function, and elsewhere it must give the new one.
    patched_values = Simulator(patched, functions)
    mismatches, layout_only = [], 0
    for point, net in endpoints(new):
        name, pin = point
        if name and name not in check:
            continue
        patched_net = check[name][1].get(pin) if name else patched.outputs_net[pin]
        start_net = layout.instances[name][1].get(pin) if name else layout.outputs_net[pin]
        if patched_net is None or start_net is None:
            mismatches.append(point)
            continue
        start = signature(layout_values.value(start_net))
        if start == signature(old_values.value(old_points[point])):
            expected = signature(new_values.value(net))
        else:
            expected = start
            layout_only += 1
        if signature(patched_values.value(patched_net)) != expected:
            mismatches.append(point)

    with open(arguments.report, "w") as report:
        report.write(f"inferred clock gates renamed to the old gate of the same registers: {len(renamed)}\n")
        report.write(f"endpoints changed: {len(changed)}\n")
        for name, pin, old_net, target in moves:
            report.write(f"  {name}/{pin}: was {old_net}, now {target[1]} ({target[0]} net)\n")
        report.write(f"cells added: {len(new_cells)}\n")
        for cell_name, master, connections, source in new_cells:
            pins = " ".join(f"{p}={n}" for p, (k, n) in sorted(connections.items()))
            report.write(f"  {cell_name} {master} (new synthesis: {source}) {pins}\n")
        report.write(f"cells removed as dead: {len(dead)}\n")
        for name in dead:
            report.write(f"  {name} {layout.instances[name][0]}\n")
        report.write(f"endpoints where the start layout differs from its synthesis (kept as laid): {layout_only}\n")
        report.write(f"endpoints of the patched layout that differ from the new synthesis: {len(mismatches)}\n")
        for point in mismatches[:20]:
            report.write(f"  {point[0]}/{point[1]}\n")

    def tcl(item):
        return "{" + item + "}" if any(c in item for c in " []$\\{}\"") or not item else item

    with open(arguments.patch, "w") as patch:
        patch.write("# Generated by flow/eco_patch.py\n")
        patch.write("set eco_new_nets [list " + " ".join(tcl(n) for n in new_nets) + "]\n")
        patch.write("set eco_new_cells [list \\\n")
        for cell_name, master, connections, _ in new_cells:
            pins = " ".join(f"{tcl(p)} {tcl(n)}" for p, (k, n) in sorted(connections.items()))
            patch.write(f"  [list {tcl(cell_name)} {master} [list {pins}]] \\\n")
        patch.write("]\n")
        patch.write("set eco_moves [list \\\n")
        for name, pin, old_net, target in moves:
            patch.write(f"  [list {tcl(name)} {tcl(pin)} {tcl(old_net)} {tcl(target[1])}] \\\n")
        patch.write("]\n")
        patch.write("set eco_dead_cells [list " + " ".join(tcl(n) for n in dead) + "]\n")

    print(f"eco patch: {len(changed)} endpoints changed, {len(new_cells)} cells added, "
          f"{len(dead)} removed, {len(mismatches)} endpoints differ after the patch")
    if mismatches:
        print("eco patch: FAIL, the patched layout does not give the new synthesis' functions")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
