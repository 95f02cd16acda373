#!/usr/bin/env python3
"""Worst slack of the flow's final reports against sign-off's, by mode and corner."""
import argparse
import json
import re
import sys

MODES = ("func", "shift", "bist")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIDES = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}


def fail(message):
    print(f"slack correlation: {message}", file=sys.stderr)
    sys.exit(1)


def flow_slacks(path, corner):
    try:
        text = open(path).read()
    except OSError:
        fail(f"missing input {path}")
    found = {}
    for mode in MODES:
        match = re.search(rf"^{mode}_{corner}\s+setup\s+(-?[0-9.]+)\s.*\shold\s+(-?[0-9.]+)\s", text, re.M)
        if not match:
            fail(f"no line for {mode}_{corner} in {path}")
        found[mode] = {"setup": float(match.group(1)), "hold": float(match.group(2))}
    return found


def signoff_slacks(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        fail(f"no slack items in {path}")
    found = {}
    for item in items:
        kind, mode, corner = (item["name"].split("/") + ["", ""])[:3]
        match = re.match(r"(-?[0-9.e+-]+) ns \(at least 0\), (.*)$", item.get("text", ""))
        if not match:
            if kind in SIDES["setup"] + SIDES["hold"]:
                fail(f"unread slack item {item['name']}: {item.get('text')}")
            continue
        for side, kinds in SIDES.items():
            if kind in kinds:
                key = (mode, corner, side)
                slack = float(match.group(1))
                if key not in found or slack < found[key][0]:
                    found[key] = (slack, match.group(2).split(";")[0])
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--flow-slow", required=True)
parser.add_argument("--flow-fast", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--gap", type=float, default=0.05)
args = parser.parse_args()

flow = {"slow": flow_slacks(args.flow_slow, "slow"), "fast": flow_slacks(args.flow_fast, "fast")}
signoff = signoff_slacks(args.signoff)

rows = []
gaps = 0
for mode in MODES:
    for corner, name in CORNERS.items():
        for side in SIDES:
            key = (mode, name, side)
            if key not in signoff:
                fail(f"no {side} slack of {mode} at {name} in {args.signoff}")
            theirs, path = signoff[key]
            ours = flow[corner][mode][side]
            note = "gap" if abs(theirs - ours) > args.gap else ""
            gaps += bool(note)
            rows.append((mode, corner, side, ours, theirs, theirs - ours, note, path))

print(f"worst slack in ns, flow's final report against sign-off, run {args.run}; gap: more than {args.gap} ns apart")
print(f"{'mode':6} {'corner':6} {'check':6} {'flow':>8} {'signoff':>8} {'diff':>8}  {'':3}  sign-off's path")
for mode, corner, side, ours, theirs, difference, note, path in rows:
    print(f"{mode:6} {corner:6} {side:6} {ours:8.3f} {theirs:8.3f} {difference:8.3f}  {note:3}  {path}")
print(f"{gaps} of {len(rows)} rows apart by more than {args.gap} ns")
