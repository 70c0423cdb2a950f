#!/usr/bin/env python3
"""Before-and-after table of the slack on the patch's paths, from eco_slack.tcl's files."""
import sys
from pathlib import Path

folder = Path(sys.argv[1])
rows = {}
for period in ("8.51", "8.0"):
    for side in ("start", "patched"):
        path = folder / f"{side}_{period}.tsv"
        lines = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
        if not lines:
            sys.exit(f"eco slack: FAIL, {path} is empty")
        for fields in lines:
            if len(fields) != 7:
                sys.exit(f"eco slack: FAIL, unreadable line in {path}: {fields}")
            _, kind, name, setup, setup_end, hold, hold_end = fields
            rows.setdefault((kind, name), {})[(period, side)] = (float(setup), float(hold), setup_end, hold_end)

print(f"{'point':52} {'period':>6} {'setup before':>12} {'after':>7} {'hold before':>11} {'after':>7}")
for (kind, name), figures in rows.items():
    for period in ("8.51", "8.0"):
        if (period, "start") not in figures or (period, "patched") not in figures:
            sys.exit(f"eco slack: FAIL, {kind} {name} lacks a side at {period} ns")
        before, after = figures[(period, "start")], figures[(period, "patched")]
        label = f"{'to' if kind == 'pin' else 'through'} {name}"
        print(f"{label:52} {period:>6} {before[0]:12.3f} {after[0]:7.3f} {before[1]:11.3f} {after[1]:7.3f}")
