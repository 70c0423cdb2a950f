#!/usr/bin/env python3
# Port traces of two bench builds, compared cycle by cycle under the mask table

import argparse
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wrapper import GROUPS  # noqa: E402


class TraceError(Exception):
    pass


# Mask table

def parse_qualifier(text):
    """A qualifier as a nested tuple: ("port", name), ("not", a), ("and", a, b), ("or", a, b)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected and token != expected):
            raise ValueError(f"qualifier '{text}': expected {expected or 'more'} at '{token}'")
        position += 1
        return token

    def either():
        node = both()
        while peek() == "|":
            take()
            node = ("or", node, both())
        return node

    def both():
        node = single()
        while peek() == "&":
            take()
            node = ("and", node, single())
        return node

    def single():
        token = take()
        if token == "!":
            return ("not", single())
        if token == "(":
            node = either()
            take(")")
            return node
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            return ("port", token)
        raise ValueError(f"qualifier '{text}': unexpected '{token}'")

    node = either()
    if peek() is not None:
        raise ValueError(f"qualifier '{text}': unexpected '{peek()}'")
    return node


def qualifier_ports(node):
    if node[0] == "port":
        return {node[1]}
    return set().union(*(qualifier_ports(child) for child in node[1:]))


def evaluate(node, values, index):
    """Three-valued: 0, 1 or None for a bit that is x or z."""
    kind = node[0]
    if kind == "port":
        value = values[index[node[1]]]
        return 1 if value == "1" else 0 if value == "0" else None
    if kind == "not":
        value = evaluate(node[1], values, index)
        return None if value is None else 1 - value
    left = evaluate(node[1], values, index)
    right = evaluate(node[2], values, index)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if left == 1 or right == 1:
        return 1
    return 0 if left == 0 and right == 0 else None


def read_masks(path):
    rules = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if "->" not in line:
                raise ValueError(f"{path}:{number}: no '->' between ports and qualifier")
            left, qualifier = (part.strip() for part in line.split("->", 1))
            words = left.split()
            if len(words) < 2 or not qualifier:
                raise ValueError(f"{path}:{number}: a rule needs a level, ports and a qualifier")
            rules.append({"line": number, "level": words[0], "patterns": words[1:], "qualifier": qualifier})
    return rules


def group_masks(rules, level, ports):
    """{qualifier text: (tree, [port indices])} for one clock group."""
    names = [port["name"] for port in ports]
    index = {name: position for position, name in enumerate(names)}
    masks = {}
    for rule in rules:
        if rule["level"] != level:
            continue
        for pattern in rule["patterns"]:
            expression = re.compile("^" + re.escape(pattern).replace(r"\*", "(.*)") + "$")
            for position, name in enumerate(names):
                found = expression.match(name)
                if not found:
                    continue
                text = rule["qualifier"]
                if "*" in pattern:
                    text = text.replace("*", found.group(1))
                tree = parse_qualifier(text)
                for qualifier in qualifier_ports(tree):
                    if qualifier not in index:
                        raise ValueError(f"mask table line {rule['line']}: {text} names no port of this group")
                    if ports[index[qualifier]]["width"] != 1:
                        raise ValueError(f"mask table line {rule['line']}: qualifier {qualifier} is not 1 bit")
                masks.setdefault(text, (tree, []))[1].append(position)
    qualifiers = {name for tree, _ in masks.values() for name in qualifier_ports(tree)}
    masked = {names[position] for _, positions in masks.values() for position in positions}
    if qualifiers & masked:
        raise ValueError(f"a qualifier is masked itself: {', '.join(sorted(qualifiers & masked))}")
    return masks, index


def check_table(rules, groups):
    """Every pattern of a rule matches a port of its level, in one clock group or the other."""
    if not groups:
        return
    for rule in rules:
        ports = [port["name"] for header in groups if header["level"] == rule["level"] for port in header["ports"]]
        if not ports:
            raise ValueError(f"mask table line {rule['line']}: no level {rule['level']}")
        for pattern in rule["patterns"]:
            expression = re.compile("^" + re.escape(pattern).replace(r"\*", "(.*)") + "$")
            if not any(expression.match(name) for name in ports):
                raise ValueError(f"mask table line {rule['line']}: {pattern} matches no port of {rule['level']}")


# Traces

def read_header(channel, path):
    header = {"ports": []}
    for line in channel:
        words = line.split()
        if words and words[0] == "group" and len(words) == 5:
            header.update(name=words[1], level=words[2], scope=words[3], clock=words[4])
        elif words and words[0] == "port" and len(words) == 4:
            header["ports"].append({"name": words[1], "direction": words[2], "width": int(words[3])})
        else:
            if "name" not in header or not header["ports"]:
                raise TraceError(f"{path}: no header")
            return header, line
    raise TraceError(f"{path}: no cycles")


def open_trace(path):
    try:
        channel = open(path)
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    header, first = read_header(channel, path)
    return channel, header, first


def lines(channel, first, path, width):
    """(time, line) for each cycle, then ("end", time). Raises on a cut or garbled trace."""
    line = first
    while line:
        words = line.split()
        if words and words[0] == "end" and len(words) == 2:
            yield "end", words[1]
            return
        if len(words) != width + 1:
            raise TraceError(f"{path}: garbled line '{line.strip()[:60]}'")
        yield words[0], line
        line = channel.readline()
    raise TraceError(f"{path}: cut short, no end line")


def port_label(port):
    return port["name"] if port["width"] == 1 else f"{port['name']}[{port['width'] - 1}:0]"


def compare_group(task):
    rules, reference_dir, candidate_dir, run, group = task
    result = {"run": run, "group": group, "cycles": 0, "masked": 0, "mismatched": 0, "first": None,
              "ports": {}, "by_qualifier": {}, "error": None, "masks": {}}
    paths = [os.path.join(folder, run, f"{group}.trace") for folder in (reference_dir, candidate_dir)]
    try:
        (reference, header, first_reference), (candidate, other, first_candidate) = map(open_trace, paths)
        scope = header["scope"].replace("u_tb.dut", "balaguer_rte")
        if [(p["name"], p["direction"], p["width"]) for p in header["ports"]] != \
                [(p["name"], p["direction"], p["width"]) for p in other["ports"]]:
            result["mismatched"] = 1
            result["first"] = ("-", scope, "port list", "differs", "")
            return result
        ports = header["ports"]
        masks, index = group_masks(rules, header["level"], ports)
        result["masks"] = {text: [port_label(ports[p]) for p in positions] for text, (_, positions) in masks.items()}
        result["by_qualifier"] = {text: 0 for text in masks}
        compiled = [(text, tree, set(positions)) for text, (tree, positions) in masks.items()]

        ours = lines(reference, first_reference, paths[0], len(ports))
        theirs = lines(candidate, first_candidate, paths[1], len(ports))
        for (time, line), (other_time, other_line) in zip(ours, theirs):
            if time == "end" or other_time == "end":
                if time != other_time:
                    longer = "reference" if other_time == "end" else "candidate"
                    result["mismatched"] += 1
                    if result["first"] is None:
                        at = other_time if other_time != "end" else time
                        result["first"] = (at, scope, "cycle count", f"{longer} has more cycles", "")
                elif line != other_line:
                    result["mismatched"] += 1
                    if result["first"] is None:
                        result["first"] = (line, scope, "run end", line, other_line)
                break
            result["cycles"] += 1
            same = line == other_line
            values = line.split()[1:]
            other_values = values if same else other_line.split()[1:]

            skipped = set()
            for text, tree, positions in compiled:
                if evaluate(tree, values, index) == 0 and (same or evaluate(tree, other_values, index) == 0):
                    result["by_qualifier"][text] += 1
                    skipped |= positions
            if skipped:
                result["masked"] += 1
            if same:
                continue

            # Cycles no longer line up after a clock edge moves
            if time != other_time:
                result["mismatched"] += 1
                if result["first"] is None:
                    result["first"] = (time, scope, "clock edge", time, other_time)
                break
            differing = [p for p in range(len(ports)) if values[p] != other_values[p] and p not in skipped]
            if differing:
                result["mismatched"] += 1
                for p in differing:
                    result["ports"][ports[p]["name"]] = result["ports"].get(ports[p]["name"], 0) + 1
                if result["first"] is None:
                    p = differing[0]
                    result["first"] = (time, f"{scope}.{ports[p]['name']}", "value", values[p], other_values[p])
    except (TraceError, ValueError) as error:
        result["error"] = str(error)
    return result


def run_status(folder, run):
    """Simulator exit code and the bench's verdict of one run, or why there is none."""
    try:
        with open(os.path.join(folder, f"{run}.status")) as status:
            code = status.read().strip()
        with open(os.path.join(folder, f"{run}.log"), errors="replace") as log:
            verdicts = [line.strip() for line in log if line.startswith("BENCH ")]
    except OSError:
        return "missing"
    verdict = verdicts[-1] if verdicts else "no verdict"
    return f"exit {code}, {verdict}"


def nanoseconds(time):
    return f"{int(time) / 1000:.3f} ns" if time.isdigit() else time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--masks", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    runs = options.runs.split()
    failures = []
    out = []
    try:
        rules = read_masks(options.masks)
        check_table(rules, [{"level": level, "ports": [{"name": name} for name in names]}
                            for level, names in group_port_names(options.reference, runs)])
    except (OSError, ValueError) as error:
        print(f"trace compare: FAIL, mask table: {error}")
        return 1

    # Bench runs
    out.append(options.title)
    out.append("")
    out.append(f"{'run':<12} {'reference':<24} {'candidate':<24}")
    for run in runs:
        states = [run_status(folder, run) for folder in (options.reference, options.candidate)]
        out.append(f"{run:<12} {states[0]:<24} {states[1]:<24}")
        for side, state in zip(("reference", "candidate"), states):
            if state != "exit 0, BENCH PASS":
                failures.append(f"{run}: {side} run {state}")

    # Traces
    tasks = [(rules, options.reference, options.candidate, run, group) for run in runs for group in GROUPS]
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(compare_group, tasks))

    out.append("")
    out.append(f"{'run':<12} {'group':<9} {'cycles':>8} {'masked':>8} {'mismatched':>10}  first mismatch")
    for result in results:
        if result["error"]:
            line = f"unreadable: {result['error']}"
            failures.append(f"{result['run']} {result['group']}: {result['error']}")
        elif result["first"]:
            time, where, kind, ours, theirs = result["first"]
            line = f"{nanoseconds(time)}, {where}"
            if kind == "value":
                line += f", reference {ours}, candidate {theirs}"
            elif kind in ("clock edge", "run end"):
                line += f", {kind} at {nanoseconds(ours)} in the reference, {nanoseconds(theirs)} in the candidate"
            else:
                line += f", {kind} {ours}"
            failures.append(f"{result['run']} {result['group']}: {result['mismatched']} cycles differ")
        else:
            line = ""
        out.append(f"{result['run']:<12} {result['group']:<9} {result['cycles']:>8} {result['masked']:>8} "
                   f"{result['mismatched']:>10}  {line}".rstrip())
        if result["ports"]:
            counts = ", ".join(f"{name} {count}" for name, count in
                               sorted(result["ports"].items(), key=lambda item: -item[1])[:8])
            out.append(f"{'':<12} {'':<9} cycles by port: {counts}")

    # Masks, summed over the runs
    out.append("")
    out.append(f"{'group':<9} {'qualifier':<26} {'masked cycles':>13}  bits masked while it is 0")
    summary = {}
    for result in results:
        for text, ports in result["masks"].items():
            entry = summary.setdefault((result["group"], text), {"ports": ports, "cycles": 0})
            entry["cycles"] += result["by_qualifier"].get(text, 0)
    for (group, text), entry in summary.items():
        out.append(f"{group:<9} {text:<26} {entry['cycles']:>13}  {' '.join(entry['ports'])}")

    compared = sum(result["cycles"] for result in results)
    out.append("")
    if failures:
        out.append(f"trace compare: FAIL, {len(failures)} problems in {len(runs)} runs, {compared} cycles compared")
        out += [f"  {failure}" for failure in failures[:40]]
    else:
        out.append(f"trace compare: PASS, {len(runs)} runs, {len(results)} groups, {compared} cycles compared, "
                   f"no mismatch")

    with open(options.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failures else 0


def group_port_names(folder, runs):
    """(level, port names) of each group, from the first run's reference traces."""
    for group in GROUPS:
        path = os.path.join(folder, runs[0], f"{group}.trace")
        try:
            with open(path) as channel:
                header, _ = read_header(channel, path)
        except (OSError, TraceError):
            continue
        yield header["level"], [port["name"] for port in header["ports"]]


if __name__ == "__main__":
    sys.exit(main())
