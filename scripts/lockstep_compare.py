#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SIDES = ("reference", "checkout")
PORT_DECLARATION = re.compile(r"^\s*(output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)")


def fail(message):
    print(f"lockstep: {message}", file=sys.stderr)
    sys.exit(1)


def read_design(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def run_name(plusargs):
    words = [word.lstrip("+") for word in plusargs.split()]
    words[0] = words[0].removeprefix("test=")
    return "-".join(word.replace("=", "_") for word in words)


def list_runs(arguments):
    runs = read_design(arguments.design).get("bench", {}).get("plusargs", [])
    if not runs:
        fail(f"no bench plusargs in {arguments.design}")
    chosen = set(arguments.only)
    names = set()
    for plusargs in runs:
        name = run_name(plusargs)
        if name in names:
            fail(f"two runs named {name}")
        names.add(name)
        if not chosen or name in chosen:
            print(f"{name}\t{plusargs}")
    missing = chosen - names
    if missing:
        fail(f"no bench run named {', '.join(sorted(missing))}")


def list_files(arguments):
    files = read_design(arguments.design).get("files", [])
    if not files:
        fail(f"no files in {arguments.design}")
    for file in files:
        print(file)


def output_ports(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = text.split(");", 1)[0]
    ports = []
    for line in header.splitlines():
        match = PORT_DECLARATION.match(line)
        if match:
            width = re.sub(r"\s", "", match.group(2) or "")
            ports.append(match.group(3) + width)
    if not ports:
        fail(f"no output or inout port found in {path}")
    return sorted(ports)


class RecordError(Exception):
    pass


class Record:
    def __init__(self, folder, side):
        path = folder / "ports.rec"
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise RecordError(f"no {side} record ({error.strerror})")
        if not lines or not lines[0].startswith("ports cycle time_ns "):
            raise RecordError(f"the {side} record has no port header")
        if len(lines) < 2 or not lines[-1].startswith("end "):
            raise RecordError(f"the {side} record was not closed")
        self.columns = lines[0].split()[1:]
        self.samples = lines[1:-1]
        if lines[-1] != f"end {len(self.samples)}":
            raise RecordError(f"the {side} record closes with '{lines[-1]}' after {len(self.samples)} cycles")


def bench_result(folder):
    log = folder / "sim.log"
    status = folder / "exit"
    if not status.is_file():
        return "no exit code"
    if not log.is_file():
        return "no log"
    code = status.read_text().strip()
    lines = log.read_text(errors="replace").splitlines()
    if code != "0":
        return f"simulator exit {code}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS"
    return "BENCH PASS"


def first_difference(columns, reference, checkout):
    for cycle, (left, right) in enumerate(zip(reference, checkout), start=1):
        if left == right:
            continue
        left_values = left.split()
        right_values = right.split()
        if len(left_values) != len(columns) or len(right_values) != len(columns):
            fail(f"unparsed record line at cycle {cycle}: '{left}' against '{right}'")
        for column, old, new in zip(columns, left_values, right_values):
            if old != new:
                return cycle, left_values[1], column, old, new
    if len(reference) != len(checkout):
        cycle = min(len(reference), len(checkout)) + 1
        side = "reference" if len(reference) < len(checkout) else "checkout"
        return cycle, "-", "end of record", f"{len(reference)} cycles", f"{len(checkout)} cycles (the {side} ended first)"
    return None


def compare(arguments):
    folder = Path(arguments.folder)
    runs = []
    try:
        for line in (folder / "runs.tsv").read_text().splitlines():
            name, plusargs = line.split("\t")
            runs.append((name, plusargs))
    except (OSError, ValueError) as error:
        fail(f"cannot read the run list {folder / 'runs.tsv'}: {error}")
    if not runs:
        fail("the run list is empty")

    expected = None
    for side in SIDES:
        ports = output_ports(folder / side / "rtl" / "dmd_chip.v")
        if expected is not None and ports != expected:
            fail(f"the output ports differ: reference {' '.join(expected)}, checkout {' '.join(ports)}")
        expected = ports

    failures = 0
    total = 0
    print(f"{'run':<32} {'reference':<18} {'checkout':<18} {'cycles':>9}  result")
    for name, plusargs in runs:
        results = [bench_result(folder / side / "runs" / name) for side in SIDES]
        problems = [f"{side} {result}" for side, result in zip(SIDES, results) if result != "BENCH PASS"]
        compared = 0
        try:
            records = [Record(folder / side / "runs" / name, side) for side in SIDES]
        except RecordError as error:
            problems.insert(0, str(error))
            records = None
        if records:
            columns = records[0].columns
            if records[1].columns != columns:
                fail(f"{name}: the records' headers differ")
            if sorted(columns[2:]) != expected:
                fail(f"{name}: the record holds {' '.join(columns[2:])}, dmd_chip has {' '.join(expected)}")
            difference = first_difference(columns, records[0].samples, records[1].samples)
            compared = min(len(record.samples) for record in records)
            if difference:
                cycle, time, port, old, new = difference
                compared = cycle - 1
                problems.insert(0, f"first difference at cycle {cycle} ({time} ns), port {port}: "
                                   f"reference {old}, checkout {new}")
            elif compared == 0:
                problems.insert(0, "empty records")
        verdict = "; ".join(problems) or "equal"
        if problems:
            failures += 1
        total += compared
        print(f"{name:<32} {results[0]:<18} {results[1]:<18} {compared:>9}  {verdict}")

    print(f"{len(runs)} runs, {total} cycles compared, {len(runs) - failures} equal, {failures} failed")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs")
    runs.add_argument("design")
    runs.add_argument("only", nargs="*")
    runs.set_defaults(action=list_runs)
    files = commands.add_parser("files")
    files.add_argument("design")
    files.set_defaults(action=list_files)
    check = commands.add_parser("compare")
    check.add_argument("folder")
    check.set_defaults(action=compare)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
