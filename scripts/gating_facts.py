#!/usr/bin/env python3
"""Proof of a fact about the new RTL that a gating proof assumes (tests/gating/facts)."""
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
    print(f"gating_facts: {message}", file=sys.stderr)
    sys.exit(2)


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fact")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=0)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--fault", action="store_true", help="run on the fact's faulty copy, which must fail")
    arguments = parser.parse_args()

    settings = (yaml.safe_load((FACTS / "facts.yaml").read_text()) or {}).get(arguments.fact)
    if settings is None:
        fail(f"{arguments.fact} has no entry in tests/gating/facts/facts.yaml")
    depth = arguments.depth or settings.get("depth", 8)
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    rtl = out / "rtl"
    rtl.mkdir(parents=True)
    for name in settings["files"]:
        source = Path(arguments.rtl) / name
        if not source.exists():
            fail(f"{source} is missing")
        shutil.copy(source, rtl / name)
    if arguments.fault:
        fault = settings.get("fault") or fail(f"{arguments.fact} has no fault")
        target = rtl / fault["file"]
        text = target.read_text()
        if text.count(fault["from"]) != 1:
            fail(f"{arguments.fact}: the fault's text is not found exactly once in {fault['file']}")
        target.write_text(text.replace(fault["from"], fault["to"]))
        depth = arguments.depth or fault.get("depth", depth)
        print(f"{arguments.fact}: fault, {fault['what']}")

    files = " ".join(str(rtl / name) for name in settings["files"])
    sby = ["[options]", "mode prove", f"depth {depth}", "multiclock on", "",
           "[engines]", "smtbmc yices", "abc pdr", "",
           "[script]",
           f"read_slang --ignore-assertions {HERE / 'tests/gating/cells.v'} {FACTS / 'cells.v'} {files}",
           f"read_verilog -sv -formal {FACTS / (arguments.fact + '.sv')}",
           "prep -top fact", "setundef -undriven -zero", ""]
    (out / "proof.sby").write_text("\n".join(sby))
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        text, _ = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        stop(process)
        text, _ = process.communicate()
        (out / "sby.log").write_text(text)
        print(f"{arguments.fact}: UNDECIDED, no answer in {arguments.timeout} s")
        sys.exit(1)
    (out / "sby.log").write_text(text)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    failed = re.search(r"summary:\s+failed assertion \S+ at \S+?:(\d+)\.\S*(?: step (\d+))?", text)
    real = "returned FAIL for basecase" in text or re.search(r"\(abc pdr\) returned FAIL", text)
    if arguments.fault:
        if status == ["FAIL"] and failed and real:
            check = (FACTS / (arguments.fact + ".sv")).read_text().splitlines()[int(failed.group(1)) - 1].strip()
            print(f"{arguments.fact}: fault caught: {check}")
            sys.exit(0)
        print(f"{arguments.fact}: FAIL, the faulty copy was not refuted ({status[-1] if status else 'no status'})")
        sys.exit(1)
    if status == ["PASS"] and process.returncode == 0:
        print(f"{arguments.fact}: PASS, proved by induction (depth {depth})")
        sys.exit(0)
    print(f"{arguments.fact}: {status[-1] if status else 'ERROR'}, see {out}/sby.log")
    for line in text.splitlines():
        if "summary" in line:
            print("  " + line.strip())
    sys.exit(1)


if __name__ == "__main__":
    main()
