#!/usr/bin/env python3
"""Equivalence proofs of the mutation survivors, and the faults that must fail them."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# unit: its sby file, the RTL it reads, its own formal files, and the modules
# that the patched copy supplies under the suffix
UNITS = {
    "front_end": {
        "sby": "front_end.sby",
        "rtl": ["adc_capture.v", "sample_fifo.v", "clock_gate.v", "sync_bit.v"],
        "formal": ["clock_gate_cell.v", "front_end_miter.sv", "front_end_proof.v"],
        "patched": ["adc_capture", "sample_fifo"],
        "suffix": "_mutant",
    },
    "code_generator": {
        "sby": "code_generator.sby",
        "rtl": ["code_generator.v", "correlators.v", "clock_gate.v"],
        "formal": ["clock_gate_cell.v", "tracking_history.v", "code_generator_miter.sv",
                   "code_generator_proof.v"],
        "patched": ["code_generator", "correlators"],
        "suffix": "_mutant",
    },
    "tracking": {
        "sby": "tracking.sby",
        "rtl": ["clock_gate.v"],
        "formal": ["clock_gate_cell.v", "tracking_history.v", "tracking_proof.v"],
        "patched": ["lock_control"],
        "suffix": "",
    },
}

# name, unit, sby task, patch, expected result
PROOFS = [
    ("cap_i_without_reset", "front_end", "proof", "cap_i_without_reset.patch", "pass"),
    ("select_valid_tracking_stuck", "code_generator", "proof", "select_valid_tracking_stuck.patch", "pass"),
    ("tracking_rule", "tracking", "proof", None, "pass"),
]

FAULTS = [
    ("fifo_full_stuck", "front_end", "fault", "fifo_full_stuck.patch", "fail"),
    ("cap_i_without_reset_scan_free", "front_end", "scan_free", "cap_i_without_reset.patch", "fail"),
    ("select_symbol_bit5_stuck", "code_generator", "fault", "select_symbol_bit5_stuck.patch", "fail"),
    ("select_valid_free_tracking", "code_generator", "free_tracking", "select_valid_tracking_stuck.patch", "fail"),
    ("lost_to_pullin", "tracking", "fault", "lost_to_pullin.patch", "fail"),
]


def prepare(run, unit, patch):
    if run.exists():
        shutil.rmtree(run)
    (run / "unit").mkdir(parents=True)
    (run / "mutant").mkdir()
    for name in unit["rtl"]:
        shutil.copy(ROOT / "rtl" / name, run / "unit" / name)
    for name in unit["formal"]:
        shutil.copy(HERE / name, run / "unit" / name)
    shutil.copy(HERE / unit["sby"], run / unit["sby"])

    # the mutated RTL, from a clean copy of rtl/ and the patch
    shutil.copytree(ROOT / "rtl", run / "tree" / "rtl")
    if patch:
        with open(HERE / patch) as text:
            subprocess.run(["patch", "-s", "-p1", "-d", str(run / "tree")], stdin=text, check=True)
    for module in unit["patched"]:
        source = (run / "tree" / "rtl" / f"{module}.v").read_text()
        renamed, count = re.subn(rf"^module {module}\b", f"module {module}{unit['suffix']}", source,
                                 flags=re.M)
        if count != 1:
            raise RuntimeError(f"{module}.v declares module {module} {count} times")
        (run / "mutant" / f"{module}{unit['suffix']}.v").write_text(renamed)


def depth(sby_file, task):
    for line in sby_file.read_text().splitlines():
        found = re.match(rf"{task}:\s*depth\s+(\d+)", line)
        if found:
            return int(found.group(1))
    raise RuntimeError(f"{sby_file.name} gives no depth for task {task}")


def run_one(out, entry, timeout):
    name, unit_name, task, patch, expected = entry
    unit = UNITS[unit_name]
    run = out / name
    try:
        prepare(run, unit, patch)
    except (OSError, subprocess.CalledProcessError, RuntimeError) as error:
        return False, f"{name}: not run, {error}"
    start = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", unit["sby"], task], cwd=run, capture_output=True,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        return False, f"{name}: not run, no sby on PATH"
    except subprocess.TimeoutExpired:
        return False, f"{name}: timed out after {timeout} s, undecided"
    seconds = time.monotonic() - start
    log = result.stdout + result.stderr
    (run / "sby.log").write_text(log)
    done = re.search(r"DONE \((\w+), rc=(\d+)\)", log)
    status = done.group(1) if done else "no status"
    steps = depth(run / unit["sby"], task)
    if expected == "pass":
        if status == "PASS" and result.returncode == 0 and "successful proof by k-induction" in log:
            return True, f"{name}: proved by k-induction of depth {steps} ({seconds:.0f} s)"
        return False, f"{name}: not proved, {status} (rc {result.returncode}), see {run}/sby.log"
    failed = re.search(r"failed assertion \S+ at (\S+) step (\d+)", log)
    if status == "FAIL" and result.returncode == 2 and failed:
        return True, (f"{name}: fails as it must, counterexample at step {failed.group(2)} "
                      f"of {steps} on {failed.group(1)} ({seconds:.0f} s)")
    return False, f"{name}: was to fail with a counterexample, gave {status}, see {run}/sby.log"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("set", choices=["proofs", "faults"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    if shutil.which("sby") is None:
        print("sby is not on PATH, nothing was proved")
        return 1
    out = pathlib.Path(arguments.out).resolve() / arguments.set
    out.mkdir(parents=True, exist_ok=True)
    entries = PROOFS if arguments.set == "proofs" else FAULTS
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: run_one(out, entry, arguments.timeout), entries))

    lines = [line for _, line in results]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if all(ok for ok, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
