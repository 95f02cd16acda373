#!/usr/bin/env python3
"""A property of the RTL under test alone, which a gating proof assumes about a unit's inputs."""
import argparse
import os
import re
import shutil
import signal as signal_module
import subprocess
import sys
from pathlib import Path

import yaml

HERE = Path(__file__).resolve().parent.parent
FACTS = HERE / "tests/gating/facts"


def fail(message):
    print(f"gating_fact: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fact")
    parser.add_argument("--rtl", required=True, help="RTL folder under test")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--fault", action="store_true", help="run on the fact's faulty copy, which must fail")
    arguments = parser.parse_args()

    settings = (yaml.safe_load((FACTS / "facts.yaml").read_text()) or {}).get(arguments.fact)
    if settings is None:
        fail(f"{arguments.fact} has no entry in tests/gating/facts/facts.yaml")
    # a fact about one unit, in the miter-like form that names the unit, has its own runner
    if "unit" in settings:
        os.execv(sys.executable, [sys.executable, str(HERE / "scripts/gating_unit_fact.py")] + sys.argv[1:])
    source = FACTS / f"{arguments.fact}.sv"
    if not source.exists():
        fail(f"{source} is missing")
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    rtl = out / "rtl"
    shutil.copytree(arguments.rtl, rtl)

    if arguments.fault:
        fault = settings.get("fault")
        if not fault:
            fail(f"{arguments.fact} has no fault in tests/gating/facts/facts.yaml")
        target = rtl / fault["file"]
        text = target.read_text()
        if text.count(fault["from"]) != 1:
            fail(f"{arguments.fact}: the fault's text is not found exactly once in {fault['file']}")
        target.write_text(text.replace(fault["from"], fault["to"]))
        print(f"{arguments.fact}: fault, {fault['what']}")

    # each unit flattened on its own, read by the fact's module under its name
    files = " ".join(str(path) for path in sorted(rtl.glob("*.v")) if path.name not in ("dmd_chip.v", "dmd_core.v"))
    cells = HERE / "tests/gating/cells.v"
    # a unit's listed internal signals become output ports of the same name
    exposed = settings.get("expose", {}) or {}
    for unit in settings["units"]:
        log = out / f"{unit}_read.log"
        shown = "".join(f"expose w:{name}; " for name in exposed.get(unit, []))
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p",
                                 f"read_slang --ignore-assertions --top {unit} {cells} {files}; hierarchy -top {unit}; "
                                 f"proc; flatten; {shown}opt_clean; setundef -zero; write_rtlil {out / unit}.il"],
                                capture_output=True, text=True)
        if result.returncode:
            fail(f"yosys failed, see {log}\n{result.stderr[-2000:]}")

    depth = settings.get("depth", 6)
    if arguments.fault:
        depth = settings["fault"].get("depth", depth)
    sby = ["[options]", "mode prove", f"depth {depth}", "multiclock on", "", "[engines]"]
    sby += settings.get("engines", ["smtbmc yices", "abc pdr"])
    sby += ["", "[script]"] + [f"read_rtlil {out / unit}.il" for unit in settings["units"]]
    sby += [f"read_verilog -sv -formal {source}", "prep -top fact", "techmap -map +/techmap.v t:$shiftx",
            "setundef -undriven -zero", ""]
    (out / "fact.sby").write_text("\n".join(sby))

    process = subprocess.Popen(["sby", "-f", "fact.sby"], cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        text, _ = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal_module.SIGKILL)
        text, _ = process.communicate()
        (out / "sby.log").write_text(text)
        print(f"{arguments.fact}: UNDECIDED, no answer in {arguments.timeout} s")
        sys.exit(1)
    (out / "sby.log").write_text(text)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    # the trace from reset (basecase or pdr) gives the step; an induction trace gives none
    failures = list(re.finditer(r"summary:\s+failed assertion (\S+) at (\S+)(?: step (\d+))?", text))
    failed = ([match for match in failures if match.group(3)] or failures or [None])[0]
    refuted = "returned FAIL for basecase" in text or re.search(r"\(abc pdr\) returned FAIL", text)
    if arguments.fault:
        if status == ["FAIL"] and failed and refuted:
            line = int(failed.group(2).split(":")[-1].split(".")[0])
            check = source.read_text().splitlines()[line - 1].strip()
            print(f"{arguments.fact}: fault caught, step {failed.group(3) or 0}: {check}")
            sys.exit(0)
        print(f"{arguments.fact}: FAIL, the faulty copy was not refuted ({status[-1] if status else 'no status'})")
        sys.exit(1)
    if status == ["PASS"] and process.returncode == 0:
        print(f"{arguments.fact}: PASS, proved on {', '.join(settings['units'])} (depth {depth})")
        sys.exit(0)
    print(f"{arguments.fact}: {status[-1] if status else 'ERROR'}, see {out}/sby.log")
    for line in text.splitlines():
        if "failed assertion" in line or "returned" in line:
            print("  " + line.strip())
    sys.exit(1)


if __name__ == "__main__":
    main()
