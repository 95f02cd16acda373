#!/usr/bin/env python3
"""A property of one unit of the RTL under test alone, which a gating proof takes as an assumption."""
import argparse
import os
import re
import shutil
import signal as signal_module
import subprocess
import sys
from pathlib import Path

import yaml

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gating_proof import HERE, escaped, fail, ports, wire_widths, with_proof_macros, yosys  # noqa: E402

FACTS = HERE / "tests/gating/facts"


def build(name, settings, rtl, out, depth, engines):
    unit = settings["unit"]
    folder = out / "rtl"
    folder.mkdir(parents=True)
    text = None
    for source in sorted(Path(rtl).glob("*.v")):
        if source.name in ("dmd_chip.v", "dmd_core.v"):
            continue
        content = source.read_text()
        if source.name == f"{unit}.v":
            content = with_proof_macros(content, unit)
            text = content
        (folder / source.name).write_text(content)
    if text is None:
        fail(f"{unit}.v is missing from {rtl}")

    # the kit's cells as proof models, then the unit flattened with the listed signals exposed
    models = " ".join(str(path) for path in (HERE / "tests/gating/cells.v", HERE / "tests/gating/macro.v"))
    files = " ".join(str(path) for path in sorted(folder.glob("*.v")))
    read = (f"read_slang --ignore-assertions --top {unit} {models} {files}; hierarchy -top {unit}; proc; flatten; "
            "memory_collect; memory_map -rom-only; ")
    yosys(read + f"write_json {out / 'unit.json'}", out / "read.log")
    unit_ports = ports(text, unit)
    widths = wire_widths(out / "unit.json", unit)
    shown = {}
    for signal_name in settings.get("expose", []) or []:
        if signal_name not in widths:
            fail(f"{name}: {signal_name} is not a signal of {unit}")
        if signal_name not in unit_ports:
            shown[signal_name] = widths[signal_name]
    yosys(read + "".join(f"expose w:{signal_name}; " for signal_name in shown)
          + f"opt_clean; setundef -zero; write_rtlil {out / 'unit.il'}", out / "expose.log")

    inputs = [port for port, (direction, _) in unit_ports.items() if direction == "input"]
    outputs = [port for port, (direction, _) in unit_ports.items() if direction == "output"]
    clock = settings.get("clock", "clk")
    resets = settings.get("resets", [])
    constants = settings.get("constants", {}) or {}
    free_inputs = [port for port in inputs if port != clock and port not in constants]

    lines = ["module fact ("]
    lines += [f"  input wire {unit_ports[port][1]} {port}," for port in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    lines += [f"  wire {unit_ports[port][1]} {port};" for port in outputs]
    lines += [f"  wire [{width - 1}:0] {signal_name};" for signal_name, width in shown.items()]
    connections = [f"    .{port}({port})" for port in inputs + outputs]
    connections += [f"    .{escaped(signal_name)}({signal_name})" for signal_name in shown]
    lines += ["", f"  {unit} u_unit (", ",\n".join(connections), "  );", ""]
    lines += ["  reg started = 1'b0;", f"  reg {clock}_before = 1'b0;", "",
              "  always @($global_clock) begin",
              "    started <= 1'b1;",
              f"    {clock}_before <= {clock};",
              "  end", "",
              f"  wire rising = started && {clock} && !{clock}_before;", ""]
    lines.append("  always @($global_clock) begin")
    lines.append(f"    if (started) assume({clock} != $past({clock}));")
    for port in free_inputs:
        if port in resets:
            lines.append(f"    if (started && !rising) assume(!{port} || $past({port}));")
        elif port == "proof_rdata":
            lines.append("    if (started && !(rising && $past(proof_read))) assume(proof_rdata == $past(proof_rdata));")
        else:
            lines.append(f"    if (started && !rising) assume({port} == $past({port}));")
    lines += ["  end", "", "  always @* begin"]
    for port, value in constants.items():
        lines.append(f"    assume({port} == {value});")
    lines.append(f"    if (!started) assume(!{clock});")
    for port in resets:
        lines.append(f"    if (!started) assume(!{port});")
    lines += ["  end", "", f"`include \"{FACTS / (name + '.sv')}\"", "", "endmodule", ""]
    (out / "fact.sv").write_text("\n".join(lines))

    sby = ["[options]", "mode prove", f"depth {depth}", "multiclock on", "", "[engines]"] + engines
    sby += ["", "[script]", f"read_rtlil {out / 'unit.il'}", f"read_verilog -sv -formal {out / 'fact.sv'}",
            "prep -top fact", "setundef -undriven -zero", ""]
    (out / "proof.sby").write_text("\n".join(sby))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--rtl", required=True, help="RTL folder under test")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--fault", action="store_true", help="run on the fact's faulty copy, which must fail")
    arguments = parser.parse_args()

    settings = (yaml.safe_load((FACTS / "facts.yaml").read_text()) or {}).get(arguments.name)
    if settings is None:
        fail(f"{arguments.name} has no entry in tests/gating/facts/facts.yaml")
    depth = settings.get("depth", 6)
    engines = settings.get("engines", ["smtbmc yices", "abc pdr"])
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rtl = arguments.rtl
    if arguments.fault:
        fault = settings.get("fault")
        if not fault:
            fail(f"{arguments.name} has no fault in tests/gating/facts/facts.yaml")
        faulty = out / "faulty_rtl"
        shutil.copytree(rtl, faulty)
        target = faulty / fault["file"]
        text = target.read_text()
        if text.count(fault["from"]) != 1:
            fail(f"{arguments.name}: the fault's text is not found exactly once in {fault['file']}")
        target.write_text(text.replace(fault["from"], fault["to"]))
        rtl = str(faulty)
        depth = fault.get("depth", depth)
        print(f"{arguments.name}: fault, {fault['what']}")
    build(arguments.name, settings, rtl, out, depth, engines)

    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        text, _ = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal_module.SIGKILL)
        text, _ = process.communicate()
        (out / "sby.log").write_text(text)
        print(f"{arguments.name}: UNDECIDED, no answer in {arguments.timeout} s")
        sys.exit(1)
    (out / "sby.log").write_text(text)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    if arguments.fault:
        failed = re.search(r"summary:\s+failed assertion (\S+) at (\S+) step (\d+)", text)
        # a failure from sby is a trace from reset, whether the base case or pdr found it
        if status == ["FAIL"] and failed:
            print(f"{arguments.name}: fault caught, step {failed.group(3)}")
            sys.exit(0)
        print(f"{arguments.name}: FAIL, the faulty copy was not refuted ({status[-1] if status else 'no status'})")
        sys.exit(1)
    if status == ["PASS"] and process.returncode == 0:
        print(f"{arguments.name}: PASS, {settings['unit']} proved by induction (depth {depth})")
        sys.exit(0)
    print(f"{arguments.name}: {status[-1] if status else 'ERROR'}, see {out}/sby.log")
    for line in text.splitlines():
        if "Assert failed" in line or "failed assertion" in line or "summary" in line:
            print("  " + line.strip())
    sys.exit(1)


if __name__ == "__main__":
    main()
