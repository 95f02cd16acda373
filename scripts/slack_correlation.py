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


def flow_endpoints(path):
    """Worst setup (max) and hold (min) slack of each endpoint, and its kind."""
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"missing input {path}")
    found = {}
    kinds = {}
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unread line in {path}: {line}")
        mode, side, group, kind, pin, slack = fields
        try:
            slack = float(slack)
        except ValueError:
            fail(f"unread slack in {path}: {line}")
        if group == "asynchronous":
            continue
        key = (mode, side, pin)
        found[key] = min(slack, found.get(key, slack))
        kinds[pin] = kind
    if not found:
        fail(f"no endpoints in {path}")
    return found, kinds


def signoff_endpoints(folder, mode, corner):
    """Sign-off's setup and hold slack of each endpoint, with the start of its worst path."""
    path = f"{folder}/{mode}/{corner}/sta.tsv"
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"missing input {path}")
    found = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            fail(f"unread slack line in {path}: {line}")
        if fields[2] not in ("setup", "hold"):
            continue
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"unread slack line in {path}: {line}")
        found[(fields[1], fields[5])] = (slack, fields[6])
    if not found:
        fail(f"no setup or hold slack of an endpoint in {path}")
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
parser.add_argument("--flow-endpoints-slow", required=True)
parser.add_argument("--flow-endpoints-fast", required=True)
parser.add_argument("--signoff-timing", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--gap", type=float, default=0.05)
parser.add_argument("--accepted", help="rows accepted apart: mode, corner, check, endpoint, largest gap in ns, reason")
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

# Rows accepted apart, each with the largest gap that it may show and its reason; a row that is
# not in the table, or lies further apart, fails.
accepted = {}
if args.accepted:
    try:
        lines = open(args.accepted).read().splitlines()
    except OSError:
        fail(f"missing input {args.accepted}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            mode, corner, side, pin, largest, reason = fields
            accepted[(mode, corner, side, pin)] = [float(largest), reason, None]
        except ValueError:
            fail(f"unread line in {args.accepted}: {line}")

SIDE_OF = {"setup": "max", "hold": "min"}
endpoint_flow = {}
kinds = {}
for corner, path in (("slow", args.flow_endpoints_slow), ("fast", args.flow_endpoints_fast)):
    endpoint_flow[corner], corner_kinds = flow_endpoints(path)
    kinds.update(corner_kinds)

# chain heads behind the scan_in pads, and the worst flop D pin and SRAM input by sign-off
heads = []
functional = []
missing = []
for mode in MODES:
    for corner, name in CORNERS.items():
        theirs = signoff_endpoints(args.signoff_timing, mode, name)
        for side, kind in SIDE_OF.items():
            ends = {pin: value for (check, pin), value in theirs.items() if check == kind}
            for pin, (slack, start) in sorted(ends.items()):
                if re.fullmatch(r"scan_in\[[0-9]+\]", start) and pin.endswith("/SCD"):
                    heads.append((mode, corner, side, pin, start, slack))
            for group in ("data", "sram"):
                pins = [pin for pin in ends if kinds.get(pin) == group]
                if not pins:
                    fail(f"no {group} endpoint of sign-off's {side} in {mode} at {name}")
                pin = min(pins, key=lambda pin: ends[pin][0])
                functional.append((mode, corner, side, group, pin, ends[pin][1], ends[pin][0]))
if not [row for row in heads if row[0] == "shift"]:
    fail("no chain head behind a scan_in pad in shift")


def flow_slack(mode, corner, side, pin):
    key = (mode, SIDE_OF[side], pin)
    if key not in endpoint_flow[corner]:
        missing.append(f"{mode} {corner} {side} {pin}")
        return None
    return endpoint_flow[corner][key]


print(f"worst slack in ns, flow's final report against sign-off, run {args.run}; gap: more than {args.gap} ns apart")
print(f"{'mode':6} {'corner':6} {'check':6} {'flow':>8} {'signoff':>8} {'diff':>8}  {'':3}  sign-off's path")
for mode, corner, side, ours, theirs, difference, note, path in rows:
    print(f"{mode:6} {corner:6} {side:6} {ours:8.3f} {theirs:8.3f} {difference:8.3f}  {note:3}  {path}")

print()
print("chain heads behind the scan_in pads, ns")
print(f"{'mode':6} {'corner':6} {'check':6} {'flow':>8} {'signoff':>8} {'diff':>8}  {'':3}  path")
for mode, corner, side, pin, start, theirs in heads:
    ours = flow_slack(mode, corner, side, pin)
    if ours is None:
        continue
    note = "gap" if abs(theirs - ours) > args.gap else ""
    gaps += bool(note)
    print(f"{mode:6} {corner:6} {side:6} {ours:8.3f} {theirs:8.3f} {theirs - ours:8.3f}  {note:3}  {start} to {pin}")

print()
print("worst functional endpoint by sign-off (flop D pins and SRAM inputs), ns")
print(f"{'mode':6} {'corner':6} {'check':6} {'kind':5} {'flow':>8} {'signoff':>8} {'diff':>8}  {'':3}  path")
for mode, corner, side, group, pin, start, theirs in functional:
    ours = flow_slack(mode, corner, side, pin)
    if ours is None:
        continue
    note = "gap" if abs(theirs - ours) > args.gap else ""
    key = (mode, corner, side, pin)
    if key in accepted:
        accepted[key][2] = theirs - ours
        if abs(theirs - ours) <= accepted[key][0]:
            note = "acc"
    gaps += note == "gap"
    print(f"{mode:6} {corner:6} {side:6} {group:5} {ours:8.3f} {theirs:8.3f} {theirs - ours:8.3f}  {note:3}  {start} to {pin}")

total = len(rows) + len(heads) + len(functional)
held = sum(1 for largest, _, seen in accepted.values() if seen is not None and args.gap < abs(seen) <= largest)
print(f"{gaps} of {total} rows apart by more than {args.gap} ns, and {held} more accepted apart")
stale = []
for (mode, corner, side, pin), (largest, reason, seen) in accepted.items():
    if seen is None:
        stale.append(f"{mode} {corner} {side} {pin}")
        continue
    state = "within" if abs(seen) <= largest else "beyond"
    print(f"accepted: {mode} {corner} {side} {pin} {seen:+.3f} ns apart, {state} its {largest} ns: {reason}")
    if abs(seen) <= args.gap:
        stale.append(f"{mode} {corner} {side} {pin} (now within {args.gap} ns)")
if stale:
    fail(f"{len(stale)} accepted rows not apart in the table, the first: {stale[0]}")
if missing:
    fail(f"{len(missing)} of sign-off's endpoints not in the flow's report, the first: {missing[0]}")
if gaps:
    sys.exit(1)
