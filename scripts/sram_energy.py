#!/usr/bin/env python3
# The timer weighs each conditional access energy of an SRAM's Liberty by the product of the
# duties of A_MEN, A_WEN and A_REN, as if they were independent, which undercounts accesses
# when the enables rise together. The exact count of clock edges in each state comes from the
# workload run with tests/power/sram_access_counts.sv bound in.

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

PORTS = {"port": ("A_CLK", ("A_MEN", "A_WEN", "A_REN")),
         "bist": ("A_BIST_CLK", ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"))}
TOLERANCE = 0.05
UNKNOWN_SHARE = 0.001
BEGIN = "# SRAM access power missing from the timer's figure, mean over each cell's instances;"
BEGIN_NEXT = "# written by scripts/sram_energy.py (make sram-energy), checked by make sram-energy-check"


class Failure(Exception):
    pass


def matching_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise Failure("unbalanced braces")


def groups(text, head):
    """Bodies of the groups `head(...) { }` at the top level of text."""
    found = []
    pattern = re.compile(r"\b" + head + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = matching_brace(text, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), text[match.end():end]))
        position = end + 1


def unit_value(text, name, pattern):
    match = re.search(name + r"\s*" + pattern, text)
    if not match:
        raise Failure(f"no {name}")
    return match


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = groups(text, "cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, expected one")
    name, body = cells[0]

    # energies in pJ, leakage in uW
    capacitance = unit_value(text, "capacitive_load_unit", r"\(\s*([\d.]+)\s*,\s*(\w+)\s*\)")
    farads = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
    volts = float(unit_value(text, "voltage_unit", r':\s*"([\d.]+)V"').group(1))
    energy_pj = farads * volts ** 2 / 1e-12
    leakage_unit = unit_value(text, "leakage_power_unit", r':\s*"([\d.]+)(\w+)"')
    leakage_scale = float(leakage_unit.group(1)) * {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3}[leakage_unit.group(2)]
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([\d.eE+-]+)", body)
    if not leakage:
        raise Failure(f"{path}: no cell_leakage_power")

    energies = {}
    pins = dict(groups(body, "pin"))
    for port, (clock, enables) in PORTS.items():
        if clock not in pins:
            raise Failure(f"{path}: no pin {clock}")
        table = []
        for _, power in groups(pins[clock], "internal_power"):
            when = re.search(r'when\s*:\s*"([^"]+)"', power)
            if not when:
                raise Failure(f"{path}: {clock} has an internal_power group without a condition")
            per_edge = 0.0
            for direction in ("rise_power", "fall_power"):
                found = groups(power, direction)
                if len(found) != 1:
                    raise Failure(f"{path}: {clock} group {when.group(1)} has {len(found)} {direction}")
                values = re.search(r'values\s*\(\s*"?\s*([\d.eE+-]+)\s*"?\s*\)', found[0][1])
                if found[0][0] != "scalar" or not values:
                    raise Failure(f"{path}: {clock} {direction} under {when.group(1)} is not a scalar")
                per_edge += float(values.group(1))
            table.append((when.group(1), per_edge * energy_pj))
        energies[port] = [state_energy(path, clock, enables, table, state) for state in range(8)]
    return name, energies, float(leakage.group(1)) * leakage_scale


def state_energy(path, clock, enables, table, state):
    """Energy of one clock edge with the enables at state, index {MEN, WEN, REN}."""
    values = {pin: bool(state >> (2 - bit) & 1) for bit, pin in enumerate(enables)}
    matched = []
    for when, energy in table:
        expression = when
        for pin in sorted(values, key=len, reverse=True):
            expression = re.sub(r"\b" + pin + r"\b", str(values[pin]), expression)
        expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        if re.search(r"[A-Za-z_]\w*", re.sub(r"\b(True|False|not|and|or)\b", "", expression)):
            raise Failure(f"{path}: {clock} condition {when} names other pins")
        if eval(expression, {"__builtins__": {}}):
            matched.append(energy)
    if len(matched) != 1:
        raise Failure(f"{path}: {len(matched)} groups of {clock} cover MEN,WEN,REN = {state:03b}")
    return matched[0]


def read_counts(path):
    pattern = re.compile(r"^SRAM ACCESS dmd_tb\.dut\.(\S+)\.u_access_counts port((?: \d+){8}) bist((?: \d+){8}) "
                         r"unknown (\d+) end ([\d.]+) ns$")
    counts = {}
    ends = set()
    lines = Path(path).read_text().splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise Failure(f"{path}: the workload run did not pass")
    for line in lines:
        if not line.startswith("SRAM ACCESS"):
            continue
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}: unread line: {line}")
        counts[match.group(1)] = {"port": [int(word) for word in match.group(2).split()],
                                  "bist": [int(word) for word in match.group(3).split()],
                                  "unknown": int(match.group(4))}
        # The first edges come before reset, with the enables unknown. They are listed but not
        # charged, and the run fails when they exceed a thousandth of the edges.
        known = sum(counts[match.group(1)]["port"]) + sum(counts[match.group(1)]["bist"])
        if counts[match.group(1)]["unknown"] > UNKNOWN_SHARE * known:
            raise Failure(f"{path}: {match.group(1)} has {match.group(4)} clock edges with unknown enables")
        ends.add(match.group(5))
    if not counts:
        raise Failure(f"{path}: no SRAM access counts")
    if len(ends) != 1:
        raise Failure(f"{path}: the counts end at different times {sorted(ends)}")
    return counts, float(ends.pop())


def read_signoff(path):
    figures = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: unexpected header")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            raise Failure(f"{path}: unread line: {line}")
        figures[words[0]] = (words[1], float(words[5]) * 1e6)
    return figures


def derive(arguments):
    liberty = {}
    for path in arguments.liberty:
        name, energies, leakage = read_liberty(path)
        liberty[name] = (energies, leakage)
    counts, end_ns = read_counts(arguments.counts)
    signoff = read_signoff(arguments.signoff)

    rows = []
    for instance in sorted(counts):
        if instance not in signoff:
            raise Failure(f"{arguments.signoff}: no figure for {instance}")
        cell, timer_uw = signoff[instance]
        if cell not in liberty:
            raise Failure(f"no Liberty for {cell} of {instance}")
        energies, leakage = liberty[cell]
        energy_pj = sum(count * energy for port in PORTS
                        for count, energy in zip(counts[instance][port], energies[port]))
        model_uw = energy_pj / end_ns * 1e3 + leakage
        port, bist, unknown = counts[instance]["port"], counts[instance]["bist"], counts[instance]["unknown"]
        rows.append({"instance": instance, "cell": cell, "edges": sum(port) + sum(bist) + unknown,
                     "writes": port[6], "reads": port[5], "both": port[7], "bist": sum(bist[4:]),
                     "other": sum(port[1:4]), "unknown": unknown, "model_uw": model_uw, "timer_uw": timer_uw,
                     "missing_uw": model_uw - timer_uw})
    uncounted = sorted(name for name, (cell, _) in signoff.items() if cell in liberty and name not in counts)
    if uncounted:
        raise Failure(f"no counts for {', '.join(uncounted)}")

    cells = {}
    for row in rows:
        cells.setdefault(row["cell"], []).append(row["missing_uw"])
    means = {cell: sum(values) / len(values) / 1e3 for cell, values in sorted(cells.items())}
    return rows, means, end_ns


def table(rows, means, end_ns, run):
    lines = [f"SRAM access power, {run}, workload {end_ns / 1e3:.1f} us",
             "",
             "instance      cell    clock edges  writes  reads  both  BIST accesses  other  unknown  model uW  timer uW  missing uW"]
    for row in rows:
        size = re.search(r"_(\d+x\d+)_", row["cell"]).group(1)
        lines.append(f"{row['instance'].removeprefix('u_core.').removesuffix('.u_macro'):<13} {size:<7} "
                     f"{row['edges']:>11} {row['writes']:>7} {row['reads']:>6} {row['both']:>5} {row['bist']:>14} "
                     f"{row['other']:>6} {row['unknown']:>8} {row['model_uw']:>9.2f} {row['timer_uw']:>9.2f} {row['missing_uw']:>11.2f}")
    lines.append("")
    for cell, value in means.items():
        lines.append(f"macro_mw.{cell} = {value:.6f}")
    return "\n".join(lines) + "\n"


def power_block(means):
    lines = [BEGIN, BEGIN_NEXT, "[power]"]
    lines += [f"macro_mw.{cell} = {value:.6f}" for cell, value in means.items()]
    return lines


def write_config(path, means):
    lines = Path(path).read_text().splitlines()
    headers = [index for index, line in enumerate(lines) if line.strip() == "[power]"]
    if len(headers) > 1:
        raise Failure(f"{path}: {len(headers)} [power] tables")
    if not headers:
        lines += [""] + power_block(means)
    else:
        start = headers[0]
        while start > 0 and lines[start - 1] in (BEGIN, BEGIN_NEXT):
            start -= 1
        end = headers[0] + 1
        while end < len(lines) and not lines[end].lstrip().startswith("["):
            end += 1
        while end > headers[0] + 1 and (not lines[end - 1].strip() or lines[end - 1].startswith("#")):
            end -= 1
        others = [line for line in lines[headers[0] + 1:end] if line.strip() and not line.startswith("macro_mw.")]
        if others:
            raise Failure(f"{path}: [power] holds other keys, to be merged by hand: {others}")
        lines[start:end] = power_block(means)
    Path(path).write_text("\n".join(lines) + "\n")
    tomllib.loads(Path(path).read_text())


def configured_mw(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("macro_mw", {})


def check(path, means):
    configured = configured_mw(path)
    problems = []
    for cell, value in means.items():
        if cell not in configured:
            problems.append(f"{cell}: not in [power] macro_mw of {path}, derived {value:.6f} mW")
            continue
        difference = configured[cell] / value - 1 if value else math.inf
        verdict = "ok" if abs(difference) <= TOLERANCE else "differs"
        print(f"{cell}: configured {configured[cell]:.6f} mW, derived {value:.6f} mW ({difference:+.1%}), {verdict}")
        if verdict != "ok":
            problems.append(f"{cell}: configured {configured[cell]:.6f} mW differs from the derived "
                            f"{value:.6f} mW by more than {TOLERANCE:.0%}")
    for cell in sorted(set(configured) - set(means)):
        problems.append(f"{cell}: configured in {path} but not derived")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--counts", required=True, help="log of the workload run with the counts bound in")
    parser.add_argument("--signoff", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--config", required=True, help="sign-off's configuration with the [power] table")
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        rows, means, end_ns = derive(arguments)
        text = table(rows, means, end_ns, arguments.run)
        Path(arguments.out).write_text(text)
        print(text, end="")
        if arguments.mode == "write":
            write_config(arguments.config, means)
            print(f"sram energy: [power] of {arguments.config} written")
            return 0
        problems = check(arguments.config, means)
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"sram energy: {error}", file=sys.stderr)
        return 1
    for problem in problems:
        print(f"sram energy: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
