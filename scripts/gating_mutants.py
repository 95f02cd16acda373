#!/usr/bin/env python3
"""Gating proofs of the root gate mutants (scripts/lockstep_gate_mutants.py) against release 1.1."""
import argparse
import re
import shutil
import subprocess
import sys
import time
import yaml
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent.parent


def run_proof(name, folder, arguments, variant=None):
    unit = name.split(".")[0]
    suffix = f".{variant}" if variant else ""
    out = Path(arguments.out) / f"{name}{suffix}.proof"
    start = time.time()
    command = [sys.executable, str(HERE / "scripts/gating_proof.py"), unit, "--gold", arguments.gold,
               "--gate", str(folder), "--out", str(out), "--timeout", str(arguments.timeout)]
    if variant:
        command += ["--variant", variant]
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr
    (Path(arguments.out) / f"{name}{suffix}.txt").write_text(text)
    seconds = round(time.time() - start)
    if result.returncode == 0 and ": PASS, proved" in text:
        return "proved", f"{seconds} s"
    differs = re.search(r"differs from release 1\.1 at step (\d+): (.*)", text)
    if differs:
        return "differs", f"{seconds} s, step {differs.group(1)}: {differs.group(2)}"
    reason = [line for line in text.splitlines() if "UNDECIDED" in line or "gating_proof:" in line]
    return "undecided", f"{seconds} s, " + (reason[0] if reason else "no result")


def input_variants(unit):
    """The unit's variants that add proved input facts (tests/gating/units.yaml), not bounded searches."""
    settings = yaml.safe_load((HERE / "tests/gating/units.yaml").read_text()).get(unit) or {}
    return [name for name, variant in (settings.get("variants") or {}).items()
            if (variant or {}).get("mode", "prove") == "prove"]


def prove(name, folder, arguments):
    result, detail = run_proof(name, folder, arguments)
    if result == "proved":
        return name, result, detail
    # a difference with free inputs, or no answer, may rest on an input that the driving unit
    # never gives: run the mutant again under each variant whose assumption a proof of the
    # driving unit asserts
    for variant in input_variants(name.split(".")[0]):
        again, more = run_proof(name, folder, arguments, variant)
        detail += f"; variant {variant}: {again} ({more})"
        if again in ("proved", "undecided"):
            return name, f"{again} under {variant}", detail
    return name, result, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="+", help="units, or single mutants by name")
    parser.add_argument("--gold", required=True, help="release 1.1 RTL folder")
    parser.add_argument("--rtl", required=True, help="RTL folder that the mutants are made from")
    parser.add_argument("--reference", default="d42df0d")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="tab-separated result per mutant")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    subprocess.run([sys.executable, str(HERE / "scripts/lockstep_gate_mutants.py"), "--reference", arguments.reference,
                    "--rtl", arguments.rtl, "--out", str(out), "--benches", str(HERE / "tests/unit")], check=True)
    names = [line.split("\t")[0] for line in (out / "mutants.tsv").read_text().splitlines()
             if line.split(".")[0] in arguments.units or line.split("\t")[0] in arguments.units]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda name: prove(name, out / name, arguments), names))
    Path(arguments.table).write_text("".join(f"{name}\t{result}\n" for name, result, _ in results))
    for name, result, detail in results:
        print(f"{name}: {result} ({detail})")
    # every mutant must be decided
    sys.exit(0 if all(not result.startswith("undecided") for _, result, _ in results) else 1)


if __name__ == "__main__":
    main()
