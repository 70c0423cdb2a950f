#!/usr/bin/env python3
# Usage: trace_chains.py --netlist V --top M --chains N --liberty LIB
#          [--partition M=V:N] [--report TXT] --include SVH --summary TXT
#
# A hardened partition counts as the length of its own chain, traced in its
# own netlist. Exits 1 on a chain that forks, ends early, loops, inverts,
# mixes clocks, ends on another chain's port or has fewer than two flops, on
# a scan flop that no chain passes, and on a chain count or length that
# differs from the expected count or from the flow's chain report.

import argparse
import re
import sys


# Liberty

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;',
    re.S,
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.is_flop = False
        self.clock_gate = False
        self.clock_pin = None
        self.gated_clock_pin = None

    def repeater(self):
        """(input, output, inverting) for a one-input cell that passes its input"""
        if len(self.inputs) != 1 or len(self.outputs) != 1 or self.is_flop:
            return None
        (pin,) = self.inputs
        ((output, function),) = self.outputs.items()
        function = function.replace(' ', '').replace('(', '').replace(')', '')
        if function == pin:
            return pin, output, False
        if function in ('!' + pin, pin + "'"):
            return pin, output, True
        return None

    def is_scan_flop(self):
        return self.is_flop and {'SCD', 'SCE'} <= self.inputs


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group('group'):
                kind = match.group('group')
                name = match.group('args').strip().strip('"')
                stack.append((kind, name))
                if kind == 'cell' and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind == 'pin' and cell is not None and len(stack) == 3:
                    pin = {'name': name}
                elif kind in ('ff', 'ff_bank') and cell is not None and len(stack) == 3:
                    cell.is_flop = True
            elif match.group('close'):
                if not stack:
                    continue
                kind, _ = stack.pop()
                if kind == 'pin' and pin is not None and len(stack) == 2:
                    direction = pin.get('direction', '')
                    if direction == 'input':
                        cell.inputs.add(pin['name'])
                        if pin.get('clock_gate_clock_pin') == 'true':
                            cell.gated_clock_pin = pin['name']
                        if pin.get('clock') == 'true':
                            cell.clock_pin = pin['name']
                    elif direction == 'output':
                        cell.outputs[pin['name']] = pin.get('function', pin.get('state_function', ''))
                    pin = None
                elif kind == 'cell':
                    cell = None
            elif match.group('attr'):
                attr = match.group('attr')
                value = match.group('value').strip().strip('"')
                if pin is not None and len(stack) == 3:
                    pin[attr] = value
                elif cell is not None and len(stack) == 2 and attr == 'clock_gating_integrated_cell':
                    cell.clock_gate = True
    return cells


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r'\s+|//[^\n]*|/\*.*?\*/'
    r'|(?P<escaped>\\\S+)'
    r'|(?P<number>\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)'
    r'|(?P<ident>[A-Za-z_][\w$]*)'
    r'|(?P<punct>[()\[\]{},;:.=#])',
    re.S,
)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, [bits])
        self.widths = {}     # name -> [bits], for buses
        self.instances = []  # (cell, name, {pin: [net bits]})
        self.assigns = []    # (left bits, right bits)


def tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            if not match.group(0).isspace() and not match.group(0).startswith('/'):
                raise SyntaxError(f'unparsed text {match.group(0)!r}')
            continue
        yield kind, match.group(kind)
    yield 'end', ''


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.token = next(self.stream)
        self.module = None

    def next(self):
        value = self.token
        self.token = next(self.stream)
        return value

    def expect(self, value):
        kind, text = self.next()
        if text != value:
            raise SyntaxError(f'expected {value!r}, found {text!r}')

    def name(self):
        kind, text = self.next()
        if kind == 'escaped':
            return text
        if kind == 'ident':
            return text
        raise SyntaxError(f'expected a name, found {text!r}')

    def range(self):
        if self.token[1] != '[':
            return None
        self.next()
        high = int(self.next()[1])
        self.expect(':')
        low = int(self.next()[1])
        self.expect(']')
        return high, low

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    def expression(self):
        """Net bits, most significant first"""
        kind, text = self.token
        if text == '{':
            self.next()
            result = []
            while True:
                result += self.expression()
                if self.token[1] == ',':
                    self.next()
                    continue
                self.expect('}')
                return result
        if kind == 'number':
            self.next()
            return [f'const:{text}']
        name = self.name()
        if kind == 'escaped':
            return [name]
        if self.token[1] == '[':
            self.next()
            high = int(self.next()[1])
            if self.token[1] == ':':
                self.next()
                low = int(self.next()[1])
                self.expect(']')
                return self.bits(name, (high, low))
            self.expect(']')
            return [f'{name}[{high}]']
        if name in self.module.widths:
            return list(self.module.widths[name])
        return [name]

    def parse(self):
        modules = {}
        while self.token[0] != 'end':
            kind, text = self.next()
            if text != 'module':
                continue
            self.module = Module(self.name())
            while self.token[1] != ';':
                self.next()
            self.next()
            self.body()
            modules[self.module.name] = self.module
        return modules

    def body(self):
        module = self.module
        while True:
            kind, text = self.next()
            if kind == 'end':
                raise SyntaxError(f'module {module.name} has no end')
            if text == 'endmodule':
                return
            if text in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
                span = self.range()
                while True:
                    name = self.name()
                    bits = self.bits(name, span)
                    if span is not None:
                        module.widths[name] = bits
                    if text in ('input', 'output', 'inout'):
                        module.ports[name] = (text, bits)
                    if self.token[1] == ',':
                        self.next()
                        continue
                    self.expect(';')
                    break
            elif text == 'assign':
                left = self.expression()
                self.expect('=')
                right = self.expression()
                self.expect(';')
                module.assigns.append((left, right))
            elif kind in ('ident', 'escaped'):
                cell = text
                if self.token[1] == '#':
                    raise SyntaxError(f'parameters on {cell} are not expected in a netlist')
                instance = self.name()
                self.expect('(')
                pins = {}
                while self.token[1] != ')':
                    self.expect('.')
                    pin = self.name()
                    self.expect('(')
                    pins[pin] = self.expression() if self.token[1] != ')' else []
                    self.expect(')')
                    if self.token[1] == ',':
                        self.next()
                self.expect(')')
                self.expect(';')
                module.instances.append((cell, instance, pins))
            else:
                raise SyntaxError(f'unexpected {text!r} in module {module.name}')


def read_netlist(path, top):
    with open(path) as channel:
        text = channel.read()
    try:
        modules = Parser(text).parse()
    except SyntaxError as error:
        sys.exit(f'Error: {path}: {error}')
    if top not in modules:
        sys.exit(f'Error: {path} has no module {top}')
    return modules[top]


# Chains

class Fault(Exception):
    pass


class Level:
    """One netlist, with the chains of its partitions already traced"""

    def __init__(self, module, cells, partitions):
        self.module = module
        self.cells = cells
        self.partitions = partitions
        self.loads = {}       # net -> [(instance, pin)]
        self.drivers = {}     # net -> (instance, pin)
        self.instances = {}
        self.aliases = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.aliases[target] = source
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            known = cells.get(cell)
            for pin, bits in pins.items():
                for offset, net in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - offset}]'
                    net = self.resolve(net)
                    if known is not None and pin in known.outputs:
                        self.drivers[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
        self.output_ports = {}
        for port, (direction, bits) in module.ports.items():
            if direction == 'output':
                for bit in bits:
                    self.output_ports.setdefault(self.resolve(bit), []).append(bit)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def port_bits(self, name):
        if name not in self.module.ports:
            raise Fault(f'{self.module.name} has no port {name}')
        return self.module.ports[name][1]

    def successors(self, net, inverted):
        """Chain elements that a net reaches through repeaters"""
        found = []
        pending = [(self.resolve(net), inverted)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith('scan_out['):
                    found.append(('port', port, None, inverted))
            for name, pin in self.loads.get(net, []):
                cell_name, pins = self.instances[name]
                cell = self.cells.get(cell_name)
                if cell is not None and cell.is_scan_flop():
                    if pin == 'SCD':
                        found.append(('flop', name, cell, inverted))
                    continue
                if cell is not None:
                    repeater = cell.repeater()
                    if repeater and pin == repeater[0]:
                        output = pins.get(repeater[1], [])
                        if output:
                            pending.append((self.resolve(output[0]), inverted ^ repeater[2]))
                    continue
                if cell_name in self.partitions and pin.startswith('scan_in['):
                    found.append(('partition', name, pin, inverted))
        return found

    def clock_of(self, instance, pin):
        """The port that drives a clock pin, through repeaters and clock gates"""
        net = self.resolve(self.instances[instance][1][pin][0])
        for _ in range(256):
            if net in self.module.ports or any(net.startswith(port + '[') for port in self.module.ports):
                return net
            if net not in self.drivers:
                return f'undriven net {net}'
            name, _ = self.drivers[net]
            cell_name, pins = self.instances[name]
            cell = self.cells[cell_name]
            repeater = cell.repeater()
            if repeater:
                net = self.resolve(pins[repeater[0]][0])
            elif cell.clock_gate and cell.gated_clock_pin:
                net = self.resolve(pins[cell.gated_clock_pin][0])
            else:
                return f'{cell_name} {name}'
        return f'a loop at {net}'

    def trace(self, index, path):
        """Length and clocks of the chain that starts at scan_in[index]; path gets its flops"""
        net = f'scan_in[{index}]'
        inverted = False
        length = 0
        clocks = set()
        visited = set()
        while True:
            found = self.successors(net, inverted)
            if not found:
                raise Fault(f'chain {index} ends after {length} flops at net {net}')
            if len(found) > 1:
                names = ', '.join(entry[1] for entry in found[:4])
                raise Fault(f'chain {index} forks after {length} flops at net {net}: {names}')
            kind, name, detail, inverted = found[0]
            if kind == 'port':
                if name != f'scan_out[{index}]':
                    raise Fault(f'chain {index} ends on {name} after {length} flops')
                if inverted:
                    raise Fault(f'chain {index} inverts')
                return length, clocks
            if name in visited:
                raise Fault(f'chain {index} loops at {name}')
            visited.add(name)
            cell_name, pins = self.instances[name]
            if kind == 'flop':
                length += 1
                clocks.add(self.clock_of(name, detail.clock_pin or 'CLK'))
                path.append(name)
                if pins.get('Q'):
                    net = pins['Q'][0]
                elif pins.get('Q_N'):
                    net = pins['Q_N'][0]
                    inverted = not inverted
                else:
                    raise Fault(f'chain {index} ends at {name}, whose output is open')
            else:
                inner = int(detail[len('scan_in['):-1])
                partition = self.partitions[cell_name]
                if inner not in partition:
                    raise Fault(f'{name} has no chain {inner}')
                length += partition[inner]['length']
                clock_pin = partition[inner]['clock_port']
                clocks.add(self.clock_of(name, clock_pin))
                path.append(f'{name} chain {inner}')
                output = pins.get('scan_out', [])
                width = len(output)
                if inner >= width:
                    raise Fault(f'{name} scan_out[{inner}] is open')
                net = output[width - 1 - inner]

    def scan_flops(self):
        return {name for cell, name, _ in self.module.instances
                if cell in self.cells and self.cells[cell].is_scan_flop()}


def trace_level(module, cells, partitions, expected):
    level = Level(module, cells, partitions)
    faults = []
    chains = {}
    inputs = level.port_bits('scan_in')
    outputs = level.port_bits('scan_out')
    if len(inputs) != expected or len(outputs) != expected:
        faults.append(f'{module.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs, '
                      f'not {expected}')
    chained = set()
    for index in range(len(inputs)):
        path = []
        try:
            length, clocks = level.trace(index, path)
        except Fault as fault:
            faults.append(str(fault))
            continue
        finally:
            chained.update(path)
        if len(clocks) != 1:
            faults.append(f'chain {index} mixes clocks: {", ".join(sorted(clocks))}')
        if length < 2:
            faults.append(f'chain {index} has {length} flops')
        partitions_passed = sorted({entry.split()[0] for entry in path if ' chain ' in entry})
        chains[index] = {
            'length': length,
            'clock_port': sorted(clocks)[0] if clocks else '',
            'through': partitions_passed,
        }
    unchained = level.scan_flops() - chained
    if unchained:
        faults.append(f'{len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}')
    return chains, faults


def read_report(path):
    """Chain lengths of the flow's stitching report"""
    lengths = {}
    with open(path) as channel:
        for line in channel:
            match = re.fullmatch(r'chain (\d+) (\S+) (\d+) flops', line.strip())
            if not match:
                raise Fault(f'{path}: unparsed line {line.strip()!r}')
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True, help='expected chain count')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--partition', action='append', default=[],
                        help='MODULE=NETLIST:CHAINS, a hardened block traced on its own')
    parser.add_argument('--report', action='append', default=[],
                        help="the flow's chain report of this level or a partition")
    parser.add_argument('--include', required=True, help='chain lengths for the testbench')
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    if not any(cell.is_scan_flop() for cell in cells.values()):
        sys.exit('Error: the Liberty views have no scan flop')

    lines = []
    faults = []
    partitions = {}
    for entry in args.partition:
        name, rest = entry.split('=', 1)
        path, count = rest.rsplit(':', 1)
        chains, found = trace_level(read_netlist(path, name), cells, {}, int(count))
        faults += [f'{name}: {fault}' for fault in found]
        partitions[name] = chains
        for index, chain in sorted(chains.items()):
            lines.append(f'{name} chain {index} {chain["clock_port"]} {chain["length"]} flops')

    chains, found = trace_level(read_netlist(args.netlist, args.top), cells, partitions, args.chains)
    faults += [f'{args.top}: {fault}' for fault in found]
    for index, chain in sorted(chains.items()):
        through = f' through {chain["through"][0]}' if chain['through'] else ''
        lines.append(f'{args.top} chain {index} {chain["clock_port"]} {chain["length"]} flops{through}')

    # The stitching report names chains by the scan port of its own level
    for path in args.report:
        level_name = args.top
        for name in partitions:
            if f'/{name}/' in path:
                level_name = name
        traced = chains if level_name == args.top else partitions[level_name]
        try:
            reported = read_report(path)
        except (Fault, OSError) as error:
            faults.append(str(error))
            continue
        for index, length in sorted(reported.items()):
            if index not in traced:
                faults.append(f'{level_name}: chain {index} of {path} is not in the netlist')
            elif traced[index]['length'] != length:
                faults.append(f'{level_name}: chain {index} has {traced[index]["length"]} flops, '
                              f'{path} says {length}')

    lengths = [chains[index]['length'] if index in chains else 0 for index in range(args.chains)]
    with open(args.include, 'w') as channel:
        channel.write(f'localparam int CHAIN_COUNT = {args.chains};\n')
        channel.write(f'localparam int CHAIN_LENGTH [CHAIN_COUNT] = \'{{{", ".join(map(str, lengths))}}};\n')
    with open(args.summary, 'w') as channel:
        for line in lines + [f'FAULT {fault}' for fault in faults]:
            channel.write(line + '\n')
        channel.write(f'{"PASS" if not faults else "FAIL"} {len(chains)} chains traced, '
                      f'{len(faults)} faults\n')
    for line in lines:
        print(line)
    for fault in faults:
        print(f'Error: {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
