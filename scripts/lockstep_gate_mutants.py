#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

GATE = re.compile(r"clock_gate (\w+) \(\n\s*\.clk\s*\((\w+)\),\n\s*\.enable\s*\((.*)\),\n")


def fail(message):
    print(f"lockstep_gate_mutants: {message}", file=sys.stderr)
    sys.exit(1)


def reference_text(commit, name):
    shown = subprocess.run(["git", "show", f"{commit}:rtl/{name}"], capture_output=True, text=True)
    return shown.stdout if shown.returncode == 0 else ""


def top_level_terms(expression):
    terms, depth, start = [], 0, 0
    for index, character in enumerate(expression):
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth == 0 and expression.startswith("||", index):
            terms.append(expression[start:index].strip())
            start = index + 2
    terms.append(expression[start:].strip())
    return [term for term in terms if term]


def mutants_of(text, match):
    instance, clock, enable = match.groups()
    original = match.group(0)
    late_name = f"{instance}_enable_late"
    late = text.replace(original, original.replace(f"({enable})", f"({late_name})", 1), 1)
    late = late.replace(f"  clock_gate {instance} (",
                        f"  reg {late_name};\n\n  always @(posedge {clock}) {late_name} <= {enable};\n\n"
                        f"  clock_gate {instance} (", 1)
    yield "late", "enable one cycle late", late

    # an enable that is a named wire is cut where the wire is defined
    definition = None
    if re.fullmatch(r"\w+", enable.strip()):
        definition = re.search(r"(?:wire|assign)\s+%s\s*=\s*(.*?);" % enable.strip(), text, re.S)
    if definition:
        expression = definition.group(1)
        terms = top_level_terms(" ".join(expression.split()))
    else:
        terms = top_level_terms(enable)
    if len(terms) > 1:
        for index, term in enumerate(terms):
            rest = " || ".join(terms[:index] + terms[index + 1:])
            if definition:
                line = definition.group(0)
                mutated = text.replace(line, line.replace(expression, rest, 1), 1)
            else:
                mutated = text.replace(original, original.replace(f"({enable})", f"({rest})", 1), 1)
            yield f"without{index}", f"enable without {term}", mutated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rtl = Path(arguments.rtl)
    out = Path(arguments.out)
    sources = sorted(rtl.glob("*.v"))
    if not sources:
        fail(f"no Verilog in {rtl}")
    rows = []
    for source in sources:
        text = source.read_text()
        reference = reference_text(arguments.reference, source.name)
        known = {(match.group(1), match.group(3)) for match in GATE.finditer(reference)}
        for match in GATE.finditer(text):
            if (match.group(1), match.group(3)) in known:
                continue
            for suffix, change, mutated in mutants_of(text, match):
                if mutated == text:
                    fail(f"{source.name} {match.group(1)}: {change} leaves the file unchanged")
                name = f"{source.stem}.{match.group(1)}.{suffix}"
                shutil.copytree(rtl, out / name)
                (out / name / source.name).write_text(mutated)
                rows.append(f"{name}\t{change}")
    if not rows:
        fail(f"no clock gate in {rtl} is new or changed against {arguments.reference}")
    (out / "mutants.tsv").write_text("".join(row + "\n" for row in rows))
    print(f"{len(rows)} mutants of the new or changed clock gate enables in {out}")


if __name__ == "__main__":
    main()
