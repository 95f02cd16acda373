#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

GATE = re.compile(r"clock_gate (\w+) \(\n\s*\.clk\s*\((\w+)\),\n\s*\.enable\s*\((.*)\),\n")
NAME = re.compile(r"\w+")


def fail(message):
    print(f"lockstep_gate_mutants: {message}", file=sys.stderr)
    sys.exit(1)


def reference_text(commit, name):
    shown = subprocess.run(["git", "show", f"{commit}:rtl/{name}"], capture_output=True, text=True)
    return shown.stdout if shown.returncode == 0 else ""


def definition(text, enable):
    if NAME.fullmatch(enable):
        return re.search(rf"^ *(?:wire|assign) +{enable} *= *([^;]*);\n", text, re.M)
    return None


def resolved(text, enable):
    found = definition(text, enable)
    return " ".join(found.group(1).split()) if found else enable


def top_level_terms(expression):
    terms, depth, start, index = [], 0, 0, 0
    operator = "||"
    while index < len(expression):
        character = expression[index]
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth == 0 and expression.startswith("||", index):
            terms.append(expression[start:index].strip())
            start = index = index + 2
            continue
        if depth == 0 and character == "|" and expression[index + 1:index + 2] not in ("-", "="):
            terms.append(expression[start:index].strip())
            operator = "|"
            start = index + 1
        index += 1
    terms.append(expression[start:].strip())
    return [term for term in terms if term], operator


def mutants_of(text, match):
    instance, clock, enable = match.groups()
    original = match.group(0)
    late_name = f"{instance}_enable_late"
    late = text.replace(original, original.replace(f"({enable})", f"({late_name})", 1), 1)
    late = late.replace(f"  clock_gate {instance} (",
                        f"  reg {late_name};\n\n  always @(posedge {clock}) {late_name} <= {enable};\n\n"
                        f"  clock_gate {instance} (", 1)
    yield "late", "enable one cycle late", late
    # A named enable is cut at the gate's pin, and the wire keeps its terms, so the assertions
    # that read the wire still judge the intended enable and the mutant must show at the outputs.
    # The cut wire is declared ahead of the gate and assigned after the named one, which may
    # follow the gate and the registers that it reads.
    found = definition(text, enable)
    terms, operator = top_level_terms(resolved(text, enable))
    if len(terms) < 2:
        return
    gate_line = f"  clock_gate {instance} ("
    cut_name = f"{instance}_enable_cut"
    for index, term in enumerate(terms):
        rest = f" {operator} ".join(terms[:index] + terms[index + 1:])
        if found is None:
            mutated = text.replace(original, original.replace(f"({enable})", f"({rest})", 1), 1)
        elif found.start() < text.index(original):
            mutated = text.replace(original, original.replace(f"({enable})", f"({cut_name})", 1), 1)
            mutated = mutated.replace(gate_line, f"  wire {cut_name} = {rest};\n\n{gate_line}", 1)
        else:
            mutated = text[:found.end()] + f"  assign {cut_name} = {rest};\n" + text[found.end():]
            mutated = mutated.replace(original, original.replace(f"({enable})", f"({cut_name})", 1), 1)
            mutated = mutated.replace(gate_line, f"  wire {cut_name};\n\n{gate_line}", 1)
        yield f"without{index}", f"enable without {term}", mutated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--benches", required=True)
    arguments = parser.parse_args()

    benches = sorted(Path(arguments.benches).glob("*_tb.sv"))
    if not benches:
        fail(f"no unit bench in {arguments.benches}")

    rtl = Path(arguments.rtl)
    out = Path(arguments.out)
    sources = sorted(rtl.glob("*.v"))
    if not sources:
        fail(f"no Verilog in {rtl}")
    rows = []
    for source in sources:
        text = source.read_text()
        reference = reference_text(arguments.reference, source.name)
        known = {(match.group(1), resolved(reference, match.group(3))) for match in GATE.finditer(reference)}
        for match in GATE.finditer(text):
            if (match.group(1), resolved(text, match.group(3))) in known:
                continue
            for suffix, change, mutated in mutants_of(text, match):
                if mutated == text:
                    fail(f"{source.name} {match.group(1)}: {change} leaves the file unchanged")
                name = f"{source.stem}.{match.group(1)}.{suffix}"
                shutil.copytree(rtl, out / name)
                (out / name / source.name).write_text(mutated)
                # a bench of the whole core holds every unit
                users = [bench.stem for bench in benches
                         if re.search(rf"^\s*({source.stem}|dmd_core)\b", bench.read_text(), re.M)]
                rows.append(f"{name}\t{change}\t{' '.join(users) or '-'}")
    if not rows:
        fail(f"no clock gate in {rtl} is new or changed against {arguments.reference}")
    (out / "mutants.tsv").write_text("".join(row + "\n" for row in rows))
    print(f"{len(rows)} mutants of the new or changed clock gate enables in {out}")


if __name__ == "__main__":
    main()
