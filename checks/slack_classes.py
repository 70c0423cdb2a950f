#!/usr/bin/env python3
"""Endpoints near failing by class, and where the worst path of each spends its time."""
import argparse
import collections
import re
import sys

ROW = re.compile(r'^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$')
CLOCK_EDGE = re.compile(r'^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)')
ADJUST = re.compile(r'^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|library recovery time)')


def fail(message):
    print(f'slack classes: FAIL, {message}')
    sys.exit(1)


def read_components(path):
    """Placement of each component and the die size, from a DEF."""
    places = {}
    die = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('DIEAREA'):
                numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                die = (numbers[2], numbers[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if match:
                    name = match.group(1).replace('\\', '')
                    places[name] = (int(match.group(3)), int(match.group(4)), match.group(5))
    if die is None or not places:
        fail(f'no die or components in {path}')
    return places, die


class Layout:
    def __init__(self, top_def, partition_def, units):
        self.top, _ = read_components(top_def)
        self.partition, self.partition_die = read_components(partition_def)
        self.units = units

    def where(self, pin):
        """Location in um of the instance that owns a pin, or None for a port."""
        if '/' not in pin:
            return None
        return self.place(pin.rsplit('/', 1)[0])

    def place(self, instance):
        """Location in um of an instance, or None for a port."""
        if instance in self.top:
            x, y, _ = self.top[instance]
            return (x / self.units, y / self.units)
        if '/' not in instance:
            return None
        block, inner = instance.split('/', 1)
        if block not in self.top or inner not in self.partition:
            fail(f'no placement of {instance}')
        bx, by, orient = self.top[block]
        x, y, _ = self.partition[inner]
        width, height = self.partition_die
        if orient in ('FN', 'S'):
            x = width - x
        if orient in ('FS', 'S'):
            y = height - y
        return ((bx + x) / self.units, (by + y) / self.units)


def parse_path(text, layout):
    """Clock arrivals, cell and wire delay and wire length of one path report."""
    lines = text.splitlines()
    start = re.search(r'Startpoint: (\S+)', text).group(1)
    end = re.search(r'Endpoint: (\S+)', text).group(1)
    slack = float(re.search(r'(-?[\d.]+)\s+slack', text).group(1))
    arrival_at = next(i for i, line in enumerate(lines) if 'data arrival time' in line)
    start_instance = start
    end_instance = end

    # Launch clock, then data
    rows = [ROW.match(line) for line in lines[:arrival_at]]
    rows = [row for row in rows if row]
    launch = 0.0
    data_from = 0
    for index, row in enumerate(rows):
        pin = row.group(7)
        if pin.rsplit('/', 1)[0] == start_instance or pin == start:
            if '/' not in pin and pin != start:
                continue
            launch = 0.0 if '/' not in pin else float(row.group(5))
            data_from = index
            break
    cell = wire = 0.0
    length = 0.0
    stages = 0
    sram = 0.0
    driver = None
    for index, row in enumerate(rows[data_from:]):
        pin, delay, has_fanout = row.group(7), float(row.group(4)), row.group(1) is not None
        if index == 0 and '/' in pin:
            driver = pin
            continue
        if has_fanout or '/' not in pin:
            cell += delay
            stages += 1
            if index == 1 and layout.is_memory(start_instance):
                sram = delay
            driver = pin
        else:
            wire += delay
            here, there = layout.where(driver) if driver else None, layout.where(pin)
            if here and there:
                length += abs(here[0] - there[0]) + abs(here[1] - there[1])
    # Capture clock
    capture_rows = [ROW.match(line) for line in lines[arrival_at:]]
    capture_rows = [row for row in capture_rows if row]
    period = None
    for line in lines[arrival_at:]:
        edge = CLOCK_EDGE.match(line)
        if edge:
            period = float(edge.group(2))
            break
    capture = None
    for row in capture_rows:
        if row.group(7).rsplit('/', 1)[0] == end_instance:
            capture = float(row.group(5)) - (period or 0.0)
            break
    adjust = {}
    for line in lines[arrival_at:]:
        match = ADJUST.match(line)
        if match:
            adjust[match.group(3)] = float(match.group(1))
    reach = None
    here, there = layout.place(start), layout.place(end)
    if here and there:
        reach = abs(here[0] - there[0]) + abs(here[1] - there[1])
    return {
        'start': start, 'end': end, 'slack': slack, 'launch': launch, 'capture': capture,
        'cell': cell, 'wire': wire, 'sram': sram, 'stages': stages, 'length': length, 'reach': reach,
        'setup': adjust.get('library setup time', adjust.get('library recovery time', 0.0)),
        'uncertainty': adjust.get('clock uncertainty', 0.0), 'crpr': adjust.get('clock reconvergence pessimism', 0.0),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--classes', required=True)
    parser.add_argument('--paths', required=True)
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--partition-def', required=True)
    parser.add_argument('--memories', default='RM_IHPSG13_')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    layout = Layout(args.top_def, args.partition_def, 1000)
    def is_memory(instance):
        if '/' in instance:
            return instance.split('/', 1)[1] in memory_partition
        return instance in memory_top
    memory_top = set()
    memory_partition = set()
    for path, target in ((args.top_def, memory_top), (args.partition_def, memory_partition)):
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*- (\S+) (' + args.memories + r'\S*) ', line)
                if match:
                    target.add(match.group(1).replace('\\', ''))
    layout.is_memory = is_memory

    counts = collections.OrderedDict()
    with open(args.classes) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['class', 'slack_ns', 'startpoint', 'endpoint']:
            fail(f'unparsed header in {args.classes}')
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                fail(f'unparsed line in {args.classes}: {line.strip()}')
            entry = counts.setdefault(fields[0], {'near': 0, 'fail': 0, 'tns': 0.0, 'worst': None})
            slack = float(fields[1])
            entry['near'] += 1
            if slack < 0:
                entry['fail'] += 1
                entry['tns'] += slack
            if entry['worst'] is None or slack < entry['worst']:
                entry['worst'] = slack

    with open(args.paths) as handle:
        blocks = re.split(r'^class (\S+)\n', handle.read(), flags=re.M)
    paths = {}
    for index in range(1, len(blocks), 2):
        paths[blocks[index]] = parse_path(blocks[index + 1], layout)
    if set(paths) != set(counts):
        fail(f'classes {sorted(counts)} against paths {sorted(paths)}')

    if not counts:
        lines = ['no setup endpoint within the margin']
        with open(args.out, 'w') as handle:
            handle.write(lines[0] + '\n')
        print(lines[0])
        return

    lines = ['class               near  fail   worst ns    TNS ns | launch capture  skew   cell   wire  sram  setup stages'
             '  wire um  reach um']
    for name, entry in sorted(counts.items(), key=lambda item: item[1]['worst']):
        path = paths[name]
        skew = (path['capture'] - path['launch']) if path['capture'] is not None else float('nan')
        reach = f"{path['reach']:9.0f}" if path['reach'] is not None else '        -'
        lines.append(f"{name:18s} {entry['near']:5d} {entry['fail']:5d} {entry['worst']:+10.3f} {entry['tns']:9.3f} |"
                     f" {path['launch']:6.3f} {path['capture'] if path['capture'] is not None else float('nan'):7.3f}"
                     f" {skew:+6.3f} {path['cell']:6.3f} {path['wire']:6.3f} {path['sram']:5.3f} {path['setup']:6.3f}"
                     f" {path['stages']:6d} {path['length']:8.0f} {reach}")
        lines.append(f"    {path['start']} -> {path['end']}")
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
