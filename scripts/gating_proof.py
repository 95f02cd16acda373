#!/usr/bin/env python3
"""Sequential equivalence of one unit of the RTL under test with the same unit of release 1.1."""
import argparse
import json
import os
import re
import signal as signal_module
import shutil
import subprocess
import sys
from pathlib import Path

import yaml

HERE = Path(__file__).resolve().parent.parent
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire|reg)?\s*(?:signed\s+)?(\[[^\]]*\])?\s*(\w+)", re.M)
MACRO = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_c2_bm_bist\s+(\w+)\s*\(")
REGISTER_TYPES = re.compile(r"^\$_?(a?dff|dffe|adffe|sdff|sdffe|sdffce|dffsr|dffsre|aldff|aldffe|dlatch|adlatch)")


def fail(message):
    print(f"gating_proof: {message}", file=sys.stderr)
    sys.exit(2)


def module_header(text, unit):
    match = re.search(r"module\s+%s\b.*?\);" % unit, text, re.S)
    if not match:
        fail(f"no module {unit}")
    return match


def ports(text, unit):
    return {name: (direction, width or "") for direction, width, name in PORT.findall(module_header(text, unit).group(0))}


def with_proof_macros(text, unit):
    """Each SRAM macro becomes the proof model, its read data and accesses unit ports."""
    macros = list(MACRO.finditer(text))
    if not macros:
        return text
    if len(macros) > 1:
        fail(f"{unit}: one macro per unit is supported")
    words, bits, instance = macros[0].groups()
    address_bits = (int(words) - 1).bit_length()
    width = 2 * int(bits) + address_bits + 3
    text = text.replace(macros[0].group(0),
                        f"proof_macro #(.ADDR_BITS({address_bits}), .DATA_BITS({bits})) {instance} (\n"
                        f"    .PROOF_RDATA (proof_rdata),\n    .PROOF_READ (proof_read),\n"
                        f"    .PROOF_ACCESS (proof_access),", 1)
    header = module_header(text, unit).group(0)
    extra = (f"\n  input  wire [{int(bits) - 1}:0] proof_rdata,\n  output wire proof_read,\n"
             f"  output wire [{width - 1}:0] proof_access,")
    return text.replace(header, header.replace("(", "(" + extra, 1), 1)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"yosys failed, see {log}\n{result.stderr[-2000:]}")


def registers(design_json, top):
    """Named wires driven whole by register or latch outputs, with their widths."""
    module = json.loads(design_json.read_text())["modules"][top]
    driven = set()
    for cell in module["cells"].values():
        if REGISTER_TYPES.match(cell["type"]) and "latch" not in cell["type"]:
            driven.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        bits = net["bits"]
        if bits and all(isinstance(bit, int) and bit in driven for bit in bits):
            names[name] = len(bits)
    return names


def wire_widths(design_json, top):
    module = json.loads(design_json.read_text())["modules"][top]
    return {name: len(net["bits"]) for name, net in module["netnames"].items() if not net.get("hide_name")}


def source_text(src, folder):
    """The text of a cell's source span, read from the side's copy of the file."""
    match = re.fullmatch(r"(.*):(\d+)\.(\d+)-(\d+)\.(\d+)", src.split("|")[0])
    if not match:
        return None
    path, first_line, first_column, last_line, last_column = match.groups()
    lines = (folder / Path(path).name).read_text().splitlines()[int(first_line) - 1:int(last_line)]
    lines[-1] = lines[-1][:int(last_column) - 1]
    lines[0] = lines[0][int(first_column) - 1:]
    return " ".join(line.strip() for line in lines)


def cut_cells(design_json, top, folder, types):
    """Live cells of the given types keyed by type, parameters and source text, in the order of their creation."""
    module = json.loads(design_json.read_text())["modules"][top]
    found = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in types:
            continue
        text = source_text(cell["attributes"].get("src", ""), folder)
        if text is None:
            fail(f"{top}: cell {name} has no source position")
        key = (text, cell["type"], tuple(sorted(cell["parameters"].items())))
        found.setdefault(key, []).append(name)
    order = lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
    return {key: sorted(names, key=order) for key, names in found.items()}


def cut_operators(design_json, top, cells, out_json):
    """Each listed cell becomes a result input and an output for each of its operands."""
    design = json.loads(design_json.read_text())
    module = design["modules"][top]
    next_bit = 1 + max([bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
                       + [bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)])
    for index, name in enumerate(cells):
        cell = module["cells"].pop(name)
        for port in [port for port in ("A", "B") if port in cell["connections"]]:
            bits = list(range(next_bit, next_bit + len(cell["connections"][port])))
            next_bit += len(bits)
            output = f"proof_factor_{index}_{port.lower()}"
            width = cell["parameters"][f"{port}_WIDTH"]
            module["cells"][output + "_buffer"] = {
                "hide_name": 0, "type": "$pos", "attributes": {},
                "parameters": {"A_SIGNED": cell["parameters"][f"{port}_SIGNED"], "A_WIDTH": width, "Y_WIDTH": width},
                "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": cell["connections"][port], "Y": bits}}
            module["ports"][output] = {"direction": "output", "bits": bits}
            module["netnames"][output] = {"hide_name": 0, "bits": bits, "attributes": {}}
        product = f"proof_product_{index}"
        module["ports"][product] = {"direction": "input", "bits": cell["connections"]["Y"]}
        module["netnames"][product] = {"hide_name": 0, "bits": cell["connections"]["Y"], "attributes": {}}
    out_json.write_text(json.dumps(design))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def signal(side, name):
    return f"{side}__" + re.sub(r"\W", "_", name)


def build(unit, settings, sources, out, depth, engines):
    out.mkdir(parents=True, exist_ok=True)
    cells = HERE / "tests/gating/cells.v"
    macro = HERE / "tests/gating/macro.v"
    texts = {}
    for side in ("gold", "gate"):
        folder = out / side
        folder.mkdir(exist_ok=True)
        for source in sorted(Path(sources[side]).glob("*.v")):
            if source.name in ("dmd_chip.v", "dmd_core.v"):
                continue
            text = source.read_text()
            if source.name == f"{unit}.v":
                text = with_proof_macros(text, unit)
                texts[side] = text
            (folder / source.name).write_text(text)
        if side not in texts:
            fail(f"{unit}.v is missing from {sources[side]}")

    gold_ports, gate_ports = ports(texts["gold"], unit), ports(texts["gate"], unit)
    for name, (direction, width) in gate_ports.items():
        if name not in gold_ports:
            if direction != "input":
                fail(f"{unit}: output {name} is new, and the proof compares outputs of both")
            gold_ports[name] = (direction, width)
    header = module_header(texts["gold"], unit).group(0)
    added = "".join(f"\n  input wire {gate_ports[name][1]} {name}," for name in gate_ports
                    if name not in ports(texts["gold"], unit))
    (out / "gold" / f"{unit}.v").write_text(texts["gold"].replace(header, header.replace("(", "(" + added, 1), 1))
    missing = [name for name in gold_ports if name not in gate_ports]
    if missing:
        fail(f"{unit}: ports {missing} of release 1.1 are missing")

    # registers of each side, flattened
    found = {}
    unread = {}
    for side in ("gold", "gate"):
        files = " ".join(str(path) for path in sorted((out / side).glob("*.v")))
        yosys(f"read_slang --ignore-assertions --top {unit} {cells} {macro} {files}; hierarchy -top {unit}; proc; flatten; memory_collect; memory_map -rom-only; "
              f"write_json {out / side}_all.json; opt_clean; write_json {out / side}.json", out / f"{side}_read.log")
        found[side] = registers(out / f"{side}.json", unit)
        unread[side] = sorted(set(registers(out / f"{side}_all.json", unit)) - set(found[side]))
    port_names = set(gate_ports)
    paired = sorted(name for name in found["gold"] if name in found["gate"] and name not in port_names
                    and found["gold"][name] == found["gate"][name])
    unpaired_gold = sorted(name for name in found["gold"] if name not in found["gate"] and name not in port_names)
    new_registers = sorted(name for name in found["gate"] if name not in found["gold"] and name not in port_names)
    widths_differ = sorted(name for name in found["gold"] if name in found["gate"] and found["gold"][name] != found["gate"][name])
    # a key with * stands for every paired register or port that it matches
    except_registers = {}
    for key, condition in (settings.get("except", {}) or {}).items():
        pattern = re.compile(re.escape(key).replace(r"\*", ".*"))
        matched = [name for name in paired + sorted(gate_ports) if pattern.fullmatch(name)]
        if not matched:
            fail(f"{unit}: excepted register {key} is not a paired register or port")
        for name in matched:
            except_registers[name] = condition
    # input_except is the same as apart: the new side's own copy, equal under the condition. A key
    # may name a part of an input (integ_dout[31:0]), with a condition of its own
    apart_parts = []
    for key, condition in list((settings.get("apart", {}) or {}).items()) + list((settings.get("input_except", {}) or {}).items()):
        match = re.fullmatch(r"(\w+)(\[\d+:\d+\])?", key)
        if not match or gate_ports.get(match.group(1), ("",))[0] != "input":
            fail(f"{unit}: {key} taken apart is not an input or a part of one")
        apart_parts.append((match.group(1), match.group(2) or "", condition))
    apart = {name: None for name, _, _ in apart_parts}
    # signals that the unit's .sv reads without comparing them, on each side that has them. They are
    # exposed before unread logic is removed, since a fault may leave one read by nothing
    shown = {}
    widths = {side: wire_widths(out / f"{side}_all.json", unit) for side in ("gold", "gate")}
    for name in settings.get("expose", []) or []:
        if name not in widths["gold"] and name not in widths["gate"]:
            fail(f"{unit}: exposed signal {name} is on neither side")
    for side in ("gold", "gate"):
        shown[side] = {name: widths[side][name] for name in settings.get("expose", []) or []
                       if name in widths[side] and name not in paired and name not in gate_ports}
    # Operators of the listed types are paired by type, parameters and source text and cut, so that
    # the solver never has to prove two arithmetic circuits equal. Any pairing of cells of equal
    # type and parameters is sound, since their results are equal wherever their operands are.
    products = []
    if settings.get("cut"):
        found_cut = {side: cut_cells(out / f"{side}.json", unit, out / side, settings["cut"]) for side in ("gold", "gate")}
        if set(found_cut["gold"]) != set(found_cut["gate"]) or any(
                len(found_cut["gold"][key]) != len(found_cut["gate"][key]) for key in found_cut["gold"]):
            fail(f"{unit}: the operators to cut differ between the releases, so they cannot be paired")
        for key in sorted(found_cut["gold"]):
            for gold_cell, gate_cell in zip(found_cut["gold"][key], found_cut["gate"][key]):
                products.append((f"{key[1]} {key[0]}", gold_cell, gate_cell))
        for side, column in (("gold", 1), ("gate", 2)):
            cut_operators(out / f"{side}_all.json", unit, [product[column] for product in products], out / f"{side}_cut.json")
    for side in ("gold", "gate"):
        files = " ".join(str(path) for path in sorted((out / side).glob("*.v")))
        read = (f"read_json {out / side}_cut.json; " if products else
                f"read_slang --ignore-assertions --top {unit} {cells} {macro} {files}; hierarchy -top {unit}; proc; flatten; memory_collect; memory_map -rom-only; ")
        yosys(read + "".join(f"expose w:{json.dumps(name)[1:-1]}; " for name in paired + sorted(shown[side]))
              + f"opt_clean; setundef -zero; rename {unit} {unit}_{side}; write_rtlil {out / side}.il", out / f"{side}_expose.log")

    cut_widths = {}
    if products:
        cut_ports_json = json.loads((out / "gold_cut.json").read_text())["modules"][unit]["ports"]
        cut_widths = {name: len(port["bits"]) for name, port in cut_ports_json.items() if name.startswith("proof_")}
    inputs = [name for name, (direction, _) in gate_ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in gate_ports.items() if direction == "output"]
    clock = settings.get("clock", "clk")
    resets = settings.get("resets", [])
    constants = settings.get("constants", {})
    # other clocks toggle freely; the inputs listed under one change only where it rises
    others = settings.get("clocks_other", []) or []
    domains = dict(others) if isinstance(others, dict) else {name: [] for name in others}
    for other, domain_inputs in domains.items():
        if other not in inputs or any(name not in inputs for name in domain_inputs or []):
            fail(f"{unit}: clock {other} or an input of its domain is not an input")
        domains[other] = domain_inputs or []
    domain_of = {name: other for other, names in domains.items() for name in names}
    unconstrained = settings.get("unconstrained", []) or []
    if any(name not in inputs for name in unconstrained):
        fail(f"{unit}: an unconstrained name is not an input")
    free_inputs = [name for name in inputs if name != clock and name not in constants and name not in domains
                   and name not in unconstrained]
    lines = [f"module miter ("]
    lines += [f"  input wire {gate_ports[name][1]} {name}," for name in inputs]
    # an input taken apart has its own copy on the new side, equal to the
    # 1.1 side's only under its condition (data that the driver makes under a valid)
    lines += [f"  input wire {gate_ports[name][1]} {signal('gate', name)}," for name in apart]
    # free products, equal on both sides whenever their factors are (assumed below)
    lines += [f"  input wire [{cut_widths[f'proof_product_{index}'] - 1}:0] {signal(side, f'proof_product_{index}')},"
              for side in ("gold", "gate") for index, _ in enumerate(products)]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    compared = [(name, gate_ports[name][1]) for name in outputs]
    compared += [(name, f"[{found['gate'][name] - 1}:0]") for name in paired]
    for side in ("gold", "gate"):
        for name, width in compared:
            lines.append(f"  wire {width} {signal(side, name)};")
    for side in ("gold", "gate"):
        for name, width in sorted(shown[side].items()):
            lines.append(f"  wire [{width - 1}:0] {signal(side, name)};")
    cut_ports = []
    for index, _ in enumerate(products):
        cut_ports += [name for name in (f"proof_product_{index}", f"proof_factor_{index}_a", f"proof_factor_{index}_b")
                      if name in cut_widths]
    for side in ("gold", "gate"):
        for name in cut_ports:
            if not name.startswith("proof_product_"):
                lines.append(f"  wire [{cut_widths[name] - 1}:0] {signal(side, name)};")

        connections = [f"    .{name}({signal(side, name) if side == 'gate' and name in apart else name})"
                       for name in inputs]
        connections += [f"    .{escaped(name)}({signal(side, name)})" for name, _ in compared]
        connections += [f"    .{escaped(name)}({signal(side, name)})" for name in sorted(shown[side])]
        connections += [f"    .{name}({signal(side, name)})" for name in cut_ports]
        lines += [f"  {unit}_{side} u_{side} (", ",\n".join(connections), "  );", ""]
    lines += ["  reg started = 1'b0;", "  reg [7:0] steps = 8'd0;", ""]
    lines += [f"  reg {name}_before = 1'b0;" for name in [clock] + list(domains)]
    lines += ["", "  always @($global_clock) begin", "    started <= 1'b1;"]
    lines += [f"    {name}_before <= {name};" for name in [clock] + list(domains)]
    lines += ["    if (steps != 8'hff) steps <= steps + 8'd1;", "  end", "",
              f"  wire rising = started && {clock} && !{clock}_before;"]
    lines += [f"  wire {name}_rising = started && {name} && !{name}_before;" for name in domains]
    lines.append("")
    # a unit's own helper file, or the one file that include names in its place; a list under
    # include (as a variant gives) adds files to the unit's own
    included = settings.get("include")
    if isinstance(included, str):
        names = [included]
    else:
        names = ([f"{unit}.sv"] if (HERE / "tests/gating" / f"{unit}.sv").exists() else []) + list(included or [])
    if settings.get("outputs_only"):
        lines += ["`define GATING_OUTPUTS_ONLY", ""]
    for name in names:
        extra = HERE / "tests/gating" / name
        if not extra.exists():
            fail(f"{unit}: {extra} is missing")
        lines += [f"`include \"{extra}\"", ""]
    lines.append("  always @($global_clock) begin")
    lines.append(f"    if (started) assume({clock} != $past({clock}));")
    for name in free_inputs:
        edge = f"{domain_of[name]}_rising" if name in domain_of else "rising"
        if name in domain_of and name not in resets:
            # an input of another domain may also change while a reset of that domain clears its source
            domain_resets = [other for other in domains[domain_of[name]] if other in resets]
            edge = " || ".join([edge] + [f"!{other}" for other in domain_resets])
        if name in resets:
            lines.append(f"    if (started && !({edge})) assume(!{name} || $past({name}));")
        elif name == "proof_rdata":
            lines.append(f"    if (started && !(rising && $past(gold__proof_read))) assume(proof_rdata == $past(proof_rdata));")
        else:
            lines.append(f"    if (started && !({edge})) assume({name} == $past({name}));")
    for name in apart:
        lines.append(f"    if (started && !rising) assume({signal('gate', name)} == $past({signal('gate', name)}));")
    lines.append("  end")
    lines.append("")
    lines.append("  always @* begin")
    for name, value in constants.items():
        lines.append(f"    assume({name} == {value});")
    for name in [clock] + list(domains):
        lines.append(f"    if (!started) assume(!{name});")
    for name in resets:
        lines.append(f"    if (!started) assume(!{name});")
    for name in paired:
        lines.append(f"    if (!started) assume({signal('gold', name)} == {signal('gate', name)});")
    for index, (text, _, _) in enumerate(products):
        factors = " && ".join(f"{signal('gold', f'proof_factor_{index}_{port}')} == {signal('gate', f'proof_factor_{index}_{port}')}"
                              for port in ("a", "b") if f"proof_factor_{index}_{port}" in cut_widths)
        lines.append(f"    // {text}")
        lines.append(f"    if ({factors}) assume({signal('gold', f'proof_product_{index}')} == {signal('gate', f'proof_product_{index}')});")
    for name, part, condition in apart_parts:
        lines.append(f"    if ({condition}) assume({signal('gate', name)}{part} == {name}{part});")
    for expression in settings.get("assume", []) or []:
        lines.append(f"    assume({expression});")
    for name, _ in compared:
        if settings.get("outputs_only") and name in paired:
            continue
        condition = except_registers.get(name)
        check = f"{signal('gold', name)} == {signal('gate', name)}"
        if condition:
            lines.append(f"    if (started && ({condition})) assert({check});")
        else:
            lines.append(f"    if (started) assert({check});")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    (out / "miter.sv").write_text("\n".join(lines))

    mode = settings.get("mode", "prove")
    sby = ["[options]", f"mode {mode}", f"depth {depth}", "multiclock on"]
    if settings.get("skip"):
        sby.append(f"skip {settings['skip']}")
    sby += ["", "[engines]"]
    sby += engines
    sby += ["", "[script]", f"read_rtlil {out / 'gold'}.il", f"read_rtlil {out / 'gate'}.il",
            f"read_verilog -sv -formal {out / 'miter.sv'}", "prep -top miter",
            "techmap -map +/techmap.v t:$shiftx", "setundef -undriven -zero", ""]
    (out / "proof.sby").write_text("\n".join(sby))
    summary = {"unit": unit, "paired": len(paired), "outputs": len(outputs),
               "unpaired_1_1": unpaired_gold, "new": new_registers, "read_by_nothing_1_1": unread["gold"],
               "read_by_nothing_new": unread["gate"], "widths_differ": widths_differ,
               "excepted": except_registers, "apart": {name + part: condition for name, part, condition in apart_parts}, "cut": [text for text, _, _ in products]}
    (out / "pairs.json").write_text(json.dumps(summary, indent=1) + "\n")
    return summary


def golden_sources(unit, gold, gate, out):
    """Release 1.1's sources with the unit's new input ports added, unread, for a register-by-register check."""
    out.mkdir(parents=True, exist_ok=True)
    gate_ports = ports((Path(gate) / f"{unit}.v").read_text(), unit)
    for source in sorted(Path(gold).glob("*.v")):
        text = source.read_text()
        if source.name == f"{unit}.v":
            header = module_header(text, unit).group(0)
            known = ports(text, unit)
            added = "".join(f"\n  input wire {width} {name}," for name, (direction, width) in gate_ports.items()
                            if name not in known and direction == "input")
            text = text.replace(header, header.replace("(", "(" + added, 1), 1)
        (out / source.name).write_text(text)


def stop(process):
    """Kill sby and every process under it; some engines leave sby's process group."""
    table = subprocess.run(["ps", "-eo", "pid=,ppid="], capture_output=True, text=True).stdout.split()
    children = {}
    for pid, parent in zip(table[0::2], table[1::2]):
        children.setdefault(int(parent), []).append(int(pid))
    found, queue = [], [process.pid]
    while queue:
        pid = queue.pop()
        found.append(pid)
        queue += children.get(pid, [])
    for pid in found:
        try:
            os.kill(pid, signal_module.SIGKILL)
        except ProcessLookupError:
            pass


def counterexample(out, text):
    """Step and check of a trace from reset: the base case, or pdr's trace replayed."""
    lines = (out / "miter.sv").read_text().splitlines()
    failed = re.search(r"summary:\s+failed assertion (\S+) at (\S+) step (\d+)", text)
    if failed and re.search(r"\(smtbmc [^)]*\) returned FAIL(?! for induction)", text):
        return failed.group(3), lines[int(failed.group(2).split(":")[-1].split(".")[0]) - 1].strip()
    engine = re.search(r"engine_(\d+) \(abc pdr\) returned FAIL", text)
    replay = out / f"proof/engine_{engine.group(1) if engine else 0}/logfile2.txt"
    if engine and replay.exists():
        log = replay.read_text()
        steps = re.findall(r"Checking assertions in step (\d+)", log)
        checks = re.findall(r"Assert failed in miter: \S+?:(\d+)\.", log)
        if steps and checks:
            return steps[-1], lines[int(checks[0]) - 1].strip()
    return None


def main():
    if sys.argv[1:2] == ["golden-sources"]:
        unit, gold, gate, out = sys.argv[2:6]
        golden_sources(unit, gold, gate, Path(out))
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("--gold", required=True, help="release 1.1 RTL folder")
    parser.add_argument("--gate", required=True, help="RTL folder under test")
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=0)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--fault", action="store_true", help="run on the unit's faulty copy, which must fail")
    parser.add_argument("--outputs-only", action="store_true",
                        help="compare the outputs alone, to find where a difference in a register shows")
    parser.add_argument("--variant", help="settings of tests/gating/units.yaml, UNIT: variants: NAME, added to the unit's")
    arguments = parser.parse_args()

    settings = (yaml.safe_load((HERE / "tests/gating/units.yaml").read_text()) or {}).get(arguments.unit)
    if settings is None:
        fail(f"{arguments.unit} has no entry in tests/gating/units.yaml")
    if arguments.variant:
        # a variant adds assumptions or included files to the unit's settings
        variant = (settings.get("variants") or {}).get(arguments.variant)
        if variant is None:
            fail(f"{arguments.unit} has no variant {arguments.variant}")
        settings = dict(settings)
        for key, value in variant.items():
            settings[key] = (settings.get(key) or []) + value if isinstance(value, list) else value
        print(f"{arguments.unit}: variant {arguments.variant}")
    if arguments.outputs_only:
        settings = dict(settings, outputs_only=True)
    depth = arguments.depth or settings.get("depth", 6)
    engines = settings.get("engines", ["smtbmc yices", "abc pdr"])
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    if arguments.fault:
        fault = settings.get("fault")
        if not fault:
            fail(f"{arguments.unit} has no fault in tests/gating/units.yaml")
        faulty = out / "faulty_rtl"
        shutil.copytree(arguments.gate, faulty)
        target = faulty / fault["file"]
        text = target.read_text()
        if text.count(fault["from"]) != 1:
            fail(f"{arguments.unit}: the fault's text is not found exactly once in {fault['file']}")
        target.write_text(text.replace(fault["from"], fault["to"]))
        arguments.gate = str(faulty)
        depth = arguments.depth or fault.get("depth", depth)
        print(f"{arguments.unit}: fault, {fault['what']}")
    summary = build(arguments.unit, settings, {"gold": arguments.gold, "gate": arguments.gate}, out, depth, engines)
    print(f"{arguments.unit}: {summary['paired']} registers paired, {summary['outputs']} outputs; "
          f"1.1 registers without a namesake: {summary['unpaired_1_1'] or 'none'}; new registers: {summary['new'] or 'none'}")
    if summary["unpaired_1_1"] or summary["widths_differ"]:
        print(f"{arguments.unit}: FAIL, registers of release 1.1 without a namesake of equal width")
        sys.exit(1)
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        text, _ = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        stop(process)
        text, _ = process.communicate()
        (out / "sby.log").write_text(text)
        steps = [int(step) for step in re.findall(r"basecase: ##\s+\S+\s+Checking assertions in step (\d+)", text)]
        reached = max(steps) if steps else None
        if re.search(r"basecase: ##\s+\S+\s+Status: passed", text) or "Status returned by engine for basecase: pass" in text:
            reached = depth
        print(f"{arguments.unit}: UNDECIDED, no answer in {arguments.timeout} s; "
              + (f"bounded check found no difference in steps 0 to {reached - 1} ({reached // 2} clk cycles)"
                 if reached else "no bounded depth reached"))
        sys.exit(1)
    (out / "sby.log").write_text(text)
    result = process
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    if arguments.fault:
        refuted = counterexample(out, text)
        if status == ["FAIL"] and refuted:
            print(f"{arguments.unit}: fault caught, step {refuted[0]}: {refuted[1]}")
            sys.exit(0)
        print(f"{arguments.unit}: FAIL, the faulty copy was not refuted ({status[-1] if status else 'no status'})")
        sys.exit(1)
    if status == ["PASS"] and settings.get("mode", "prove") != "prove":
        print(f"{arguments.unit}: UNDECIDED, bounded check only, no difference in steps 0 to {depth - 1}")
        sys.exit(1)
    if status == ["PASS"] and result.returncode == 0:
        print(f"{arguments.unit}: PASS, proved by induction (depth {depth})")
        sys.exit(0)
    refuted = counterexample(out, text) if status == ["FAIL"] else None
    if refuted:
        print(f"{arguments.unit}: FAIL, differs from release 1.1 at step {refuted[0]}: {refuted[1]}")
    elif status == ["FAIL"]:
        print(f"{arguments.unit}: UNDECIDED, induction failed at depth {depth} and no trace from reset")
    print(f"{arguments.unit}: {status[-1] if status else 'ERROR'}, see {out}/sby.log")
    for line in text.splitlines():
        if "Assert failed" in line or "failed assertion" in line or "Reached" in line or "summary" in line:
            print("  " + line.strip())
    sys.exit(1)


if __name__ == "__main__":
    main()
