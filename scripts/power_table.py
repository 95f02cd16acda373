#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

NUMBER = r"-?[0-9.]+e[-+][0-9]+"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
GROUP = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})(?:\s+[0-9.]+%)?$")
HEADER = re.compile(r"^\s*(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|Group\s+Internal.*|-+|[0-9.]+%\s+[0-9.]+%\s+[0-9.]+%)\s*$")
UNIT = re.compile(r"^u_core\.(u_[A-Za-z0-9_]+)\.")
SIGNOFF_GROUPS = {"Sequential": "sequential_power_mw", "Combinational": "combinational_power_mw",
                  "Clock": "clock_power_mw", "Macro": "macro_power_mw", "Pad": "pad_power_mw",
                  "Total": "power_mw"}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failure(f"missing input {path} ({error})")


def read_instances(path):
    powers = {}
    for number, line in enumerate(read_lines(path), 1):
        match = ROW.match(line)
        if match:
            powers[plain(match.group(5))] = [float(value) for value in match.groups()[:4]]
        elif line.strip() and not HEADER.match(line):
            raise Failure(f"{path}:{number}: unread line: {line.strip()}")
    if not powers:
        raise Failure(f"{path}: no instance rows")
    return powers


def read_groups(path):
    groups = {}
    for number, line in enumerate(read_lines(path), 1):
        match = GROUP.match(line.strip())
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
        elif line.strip() and not HEADER.match(line):
            raise Failure(f"{path}:{number}: unread line: {line.strip()}")
    missing = [name for name in SIGNOFF_GROUPS if name not in groups]
    if missing:
        raise Failure(f"{path}: no row for {', '.join(missing)}")
    return groups


def read_netlist(path):
    kinds, masters, nets = {}, {}, []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "inst" and len(fields) == 4:
            kinds[plain(fields[1])] = fields[3]
            masters[plain(fields[1])] = fields[2]
        elif fields[0] == "net" and len(fields) == 4:
            drivers = [plain(pin).rsplit("/", 1) for pin in fields[2].split()]
            loads = []
            for entry in fields[3].split():
                pin, flag = entry.rsplit(":", 1)
                inst, port = plain(pin).rsplit("/", 1)
                loads.append((inst, port, flag == "c"))
            nets.append((plain(fields[1]), drivers, loads))
        else:
            raise Failure(f"{path}:{number}: unread line")
    if not kinds or not nets:
        raise Failure(f"{path}: no instances or nets")
    return kinds, masters, nets


def read_sram_pins(path):
    pins = collections.defaultdict(dict)
    masters = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failure(f"{path}:{number}: unread line")
        pins[plain(fields[0])][fields[2]] = (float(fields[3]), float(fields[4]))
        masters[plain(fields[0])] = fields[1]
    return pins, masters


# A_CLK energy per rising edge in each 'when' state, and the cell's leakage
def read_sram_liberty(path):
    text = "\n".join(read_lines(path))
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    clock = re.search(r"pin\(A_CLK\)\s*\{(.*?)\n\s*\}\s*\n\s*bus\(A_DIN\)", text, re.S)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.]+)", text, re.M)
    if not cell or not clock or not leakage:
        raise Failure(f"{path}: no cell, A_CLK pin or leakage")
    states = {}
    for when, rise in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([0-9.]+)\)', clock.group(1)):
        states[re.sub(r"\s+", "", when)] = float(rise)
    if len(states) != 8:
        raise Failure(f"{path}: {len(states)} A_CLK power states, 8 expected")
    return cell.group(1), states, float(leakage.group(1)) * 1e-9


def majority(units):
    counts = collections.Counter(units)
    best = max(counts.values())
    return sorted(unit for unit, count in counts.items() if count == best)[0], len(counts) > 1


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    powers = read_instances(f"{args.dir}/instances.rpt")
    groups = read_groups(f"{args.dir}/groups.rpt")
    clock_pins = read_instances(f"{args.dir}/clock_pins.rpt")
    kinds, masters, nets = read_netlist(f"{args.dir}/netlist.tsv")
    sram_pins, sram_masters = read_sram_pins(f"{args.dir}/sram_pins.tsv")

    # every cell of the design in the report, and the rows add up to its total
    absent = [name for name in kinds if name not in powers]
    if absent:
        raise Failure(f"instances.rpt lacks {len(absent)} of {len(kinds)} instances, such as {absent[0]}")
    total = sum(row[3] for row in powers.values())
    if abs(total - groups["Total"][3]) > 0.005 * groups["Total"][3]:
        raise Failure(f"instance rows add up to {mw(total)} mW, the groups to {mw(groups['Total'][3])} mW")
    registers = [name for name, kind in kinds.items() if kind == "register"]
    absent = [name for name in registers if name not in clock_pins]
    if absent:
        raise Failure(f"clock_pins.rpt lacks {len(absent)} of {len(registers)} registers")

    driver_of, loads_of, inputs_of = {}, collections.defaultdict(list), collections.defaultdict(list)
    for net, drivers, loads in nets:
        for inst, port in drivers:
            driver_of[net] = inst
            loads_of[inst].extend(loads)
        for inst, port, clock in loads:
            inputs_of[inst].append((port, net, clock))

    # Clock network: from every register and SRAM clock pin back to its pad or generating
    # register, through buffers, inverters, multiplexers and clock gates (their CLK pin only).
    clock_cells = set()
    parents = collections.defaultdict(set)
    sinks = [(inst, net) for inst, inputs in inputs_of.items() for port, net, clock in inputs
             if clock and kinds.get(inst) in ("register", "macro")]
    pending = list({net for inst, net in sinks})
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver_of:
            continue
        seen.add(net)
        cell = driver_of[net]
        if kinds.get(cell) in ("pad", "register", "macro"):
            continue
        clock_cells.add(cell)
        for port, upstream, clock in inputs_of[cell]:
            if kinds[cell] == "clock_gate" and port != "CLK":
                continue
            if re.match(r"sg13g2_mux2", masters[cell]) and port == "S":
                continue
            if upstream in driver_of and kinds.get(driver_of[upstream]) not in ("pad", "register", "macro"):
                parents[cell].add(driver_of[upstream])
            pending.append(upstream)

    def sink_unit(inst):
        match = UNIT.match(inst)
        return match.group(1) if match else "top level"

    # each sink's chain of clock cells, and the nearest clock gate above it
    below = collections.defaultdict(set)
    gate_of = {}
    for inst, net in sinks:
        start = driver_of.get(net)
        chain, stack, gate = set(), [start] if start in clock_cells else [], None
        while stack:
            cell = stack.pop(0)
            if cell in chain:
                continue
            chain.add(cell)
            if gate is None and kinds[cell] == "clock_gate":
                gate = cell
            stack.extend(sorted(parents[cell]))
        for cell in chain:
            below[cell].add(inst)
        if kinds[inst] == "register":
            gate_of[inst] = gate or "ungated"
    gate_of_cell = {}
    for cell in clock_cells:
        gates = {gate_of.get(inst, "ungated") for inst in below[cell]} if kinds[cell] != "clock_gate" else {cell}
        if len(gates) == 1:
            gate_of_cell[cell] = gates.pop()
        elif gates == {"ungated"}:
            gate_of_cell[cell] = "ungated"
        else:
            gate_of_cell[cell] = "trunk"

    # units: by the RTL name, else by the loads, nearest first, else by the drivers
    unit_of = {}
    for inst, kind in kinds.items():
        if inst in clock_cells:
            unit_of[inst] = "clock tree"
        elif kind == "pad":
            unit_of[inst] = "pads"
        elif UNIT.match(inst):
            unit_of[inst] = UNIT.match(inst).group(1)
    logic = lambda inst: inst in unit_of and unit_of[inst] not in ("clock tree", "pads")
    split = set()
    for neighbours in (lambda inst: [load for load, port, clock in loads_of[inst]],
                       lambda inst: [driver_of[net] for port, net, clock in inputs_of[inst] if net in driver_of]):
        while True:
            found = {}
            for inst in kinds:
                if inst in unit_of:
                    continue
                units = [unit_of[other] for other in neighbours(inst) if logic(other)]
                if units:
                    found[inst], mixed = majority(units)
                    if mixed:
                        split.add(inst)
            if not found:
                break
            unit_of.update(found)
    unconnected = {inst for inst, kind in kinds.items() if kind == "cell" and not loads_of[inst] and not inputs_of[inst]}
    for inst in kinds:
        unit_of.setdefault(inst, "top-level glue")

    # the unit table
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for inst, kind in kinds.items():
        if inst in unconnected:
            if powers[inst][3] > 0:
                raise Failure(f"{inst} has no connection but draws {powers[inst][3]} W")
            continue
        row_name = "SRAM macros" if kind == "macro" else unit_of[inst]
        row = rows[row_name]
        row[0] += 1
        row[1] += kind == "register"
        for index in range(4):
            row[2 + index] += powers[inst][index]
    order = sorted((name for name in rows if name.startswith("u_")), key=lambda name: -rows[name][5])
    order += [name for name in ("SRAM macros", "pads", "clock tree", "top-level glue") if name in rows]
    unit_rows = [[name, rows[name][0], rows[name][1], *(mw(value) for value in rows[name][2:]),
                  f"{100 * rows[name][5] / total:.1f}"] for name in order]
    unit_rows.append(["total", sum(row[0] for row in rows.values()), sum(row[1] for row in rows.values()),
                      *(mw(sum(row[2 + index] for row in rows.values())) for index in range(4)), "100.0"])
    split_power = sum(powers[inst][3] for inst in split)

    # clock network by unit and by gate
    clock_unit = collections.defaultdict(lambda: [0.0, 0.0, 0])
    clock_gate = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0, 0])
    for cell in clock_cells:
        units = {sink_unit(inst) for inst in below[cell]}
        name = units.pop() if len(units) == 1 else "shared trunk"
        clock_unit[name][0] += powers[cell][3]
        gate = gate_of_cell[cell]
        clock_gate[gate][0 if cell == gate else 1] += powers[cell][3]
        clock_gate[gate][4] += cell != gate
    for inst in registers:
        pin_power = clock_pins[inst][0]
        clock_unit[sink_unit(inst)][1] += pin_power
        clock_unit[sink_unit(inst)][2] += 1
        clock_gate[gate_of[inst] if inst in gate_of else "ungated"][2] += pin_power
        clock_gate[gate_of[inst] if inst in gate_of else "ungated"][3] += 1
    clock_total = sum(value[0] + value[1] for value in clock_unit.values())
    clock_rows = [[name, value[2], mw(value[0]), mw(value[1]), mw(value[0] + value[1]),
                   f"{100 * (value[0] + value[1]) / clock_total:.1f}"]
                  for name, value in sorted(clock_unit.items(), key=lambda item: -sum(item[1][:2]))]
    clock_rows.append(["total", sum(value[2] for value in clock_unit.values()),
                       mw(sum(value[0] for value in clock_unit.values())),
                       mw(sum(value[1] for value in clock_unit.values())), mw(clock_total), "100.0"])
    gate_rows = []
    for name, value in sorted(clock_gate.items(), key=lambda item: -sum(item[1][:3])):
        label = name if name in ("trunk", "ungated") else re.sub(r"\.u_cell$", "", name)
        gate_rows.append([label, value[3], value[4], mw(value[0]), mw(value[1]), mw(value[2]),
                          mw(sum(value[:3]))])

    # SRAMs: the timer's figure against the Liberty's A_CLK energy at the access rate, where
    # the wrappers raise A_WEN or A_REN only with A_MEN and never both
    models = {}
    for path in args.liberty:
        cell, states, leakage = read_sram_liberty(path)
        models[cell] = (states, leakage)
    sram_rows = []
    for inst in sorted(sram_pins):
        master = sram_masters[inst]
        if master not in models:
            raise Failure(f"no Liberty given for {master}")
        states, leakage = models[master]
        pins = sram_pins[inst]
        rises = pins["A_CLK"][0] / 2
        write, read = pins["A_WEN"][1], pins["A_REN"][1]
        joint = rises * (write * states["A_MEN&A_WEN&!A_REN"] + read * states["A_MEN&!A_WEN&A_REN"]) * 1e-12 + leakage
        sram_rows.append([inst.replace(".u_macro", ""), master.replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                          f"{pins['A_MEN'][1]:.4f}", f"{write:.4f}", f"{read:.4f}",
                          f"{powers[inst][3] * 1e6:.1f}", f"{joint * 1e6:.1f}", f"{joint / powers[inst][3]:.1f}"])

    # the flow's groups beside sign-off's
    signoff = {}
    if args.signoff:
        try:
            figures = json.load(open(args.signoff))["figures"]
            signoff = {name: figures[key] * 1e-3 for name, key in SIGNOFF_GROUPS.items()}
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f"no power figures in {args.signoff} ({error})")
    group_rows = []
    for name in SIGNOFF_GROUPS:
        flow = groups[name][3]
        row = [name.lower(), mw(flow)]
        if signoff:
            row += [mw(signoff[name]), mw(flow - signoff[name])]
        group_rows.append(row)

    text = [f"Power of {args.run}, {mw(total)} mW.\n",
            table("By unit (mW)", ["unit", "cells", "registers", "internal", "switching", "leakage", "total", "%"],
                  unit_rows),
            table("Clock network by unit (mW)", ["unit", "registers", "clock cells", "register clock pins", "total", "%"],
                  clock_rows),
            table("Clock network by gate (mW)", ["gate", "registers", "buffers", "gate", "buffers below", "clock pins",
                                                  "total"], gate_rows),
            table("SRAMs (uW)", ["instance", "macro", "A_MEN duty", "A_WEN duty", "A_REN duty", "timer", "Liberty per access",
                                 "ratio"], sram_rows),
            table("Groups (mW)", ["group", "flow"] + (["sign-off", "difference"] if signoff else []), group_rows)]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"power {args.run}: {mw(total)} mW over {len(kinds) - len(unconnected)} connected instances; clock network {mw(clock_total)} mW "
          f"({len(clock_cells)} clock cells, {len(registers)} registers); cells placed by a split vote "
          f"{mw(split_power)} mW" + (f"; sign-off {mw(signoff['Total'])} mW" if signoff else ""))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power table: {failure}", file=sys.stderr)
        sys.exit(1)
