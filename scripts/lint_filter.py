#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys


def fail(label, message):
    print(f"{label}: {message}")
    sys.exit(1)


def read_waivers(path, label):
    waivers = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(label, f"missing waiver file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "check":
            continue
        if len(fields) != 5 or not all(field.strip() for field in fields):
            fail(label, f"{path}:{number}: a waiver needs check, rule, file, match and reason")
        check, rule, pattern, match, reason = fields
        if check != label:
            continue
        try:
            expression = re.compile(match)
        except re.error as error:
            fail(label, f"{path}:{number}: bad match {match!r}: {error}")
        waivers.append({"line": number, "rule": rule, "file": pattern, "match": expression,
                        "reason": reason, "used": 0})
    return waivers


def read_findings(path, label, warning, error, context):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as problem:
        fail(label, f"missing log {path}: {problem.strerror}")
    findings = []
    errors = []
    for line in lines:
        if error and error.search(line):
            errors.append(line)
            continue
        found = warning.search(line)
        if found:
            parts = found.groupdict()
            place = parts.get("file") or ""
            if place and os.path.isabs(place):
                place = os.path.relpath(place)
            findings.append({"rule": parts.get("rule") or label, "file": place,
                             "line": parts.get("line") or "", "text": parts.get("text", line).strip(),
                             "source": ""})
        elif findings and context and not findings[-1]["source"]:
            source = context.search(line)
            if source:
                findings[-1]["source"] = source.group("source").strip()
    return findings, errors


def main():
    parser = argparse.ArgumentParser(description="judge a lint log against its waivers")
    parser.add_argument("--label", required=True, help="the check's name in the waiver file")
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit", type=int, required=True, help="the lint's exit code")
    parser.add_argument("--ok-exits", type=int, nargs="+", default=[0])
    parser.add_argument("--warning", required=True,
                        help="expression with the groups text and, where given, rule, file and line")
    parser.add_argument("--error", help="expression for lines that fail the check whatever the waivers")
    parser.add_argument("--context", help="expression with the group source, for the line after a warning")
    parser.add_argument("--waivers", required=True)
    arguments = parser.parse_args()
    label = arguments.label

    compile_pattern = lambda text: re.compile(text) if text else None
    findings, errors = read_findings(arguments.log, label, re.compile(arguments.warning),
                                     compile_pattern(arguments.error), compile_pattern(arguments.context))
    waivers = read_waivers(arguments.waivers, label)

    status = 0
    if arguments.exit not in arguments.ok_exits:
        print(f"{label}: FAIL, the lint ended with exit {arguments.exit}")
        status = 1
    if arguments.exit != 0 and not findings and not errors:
        print(f"{label}: FAIL, exit {arguments.exit} without a warning in {arguments.log}")
        status = 1
    for line in errors:
        print(f"{label}: FAIL, {line}")
        status = 1

    # a waiver covers a finding by rule, file and a match on its text or source line
    waived = collections.Counter()
    open_findings = collections.Counter()
    for finding in findings:
        waiver = next((waiver for waiver in waivers
                       if fnmatch.fnmatch(finding["rule"], waiver["rule"])
                       and fnmatch.fnmatch(finding["file"], waiver["file"])
                       and (waiver["match"].search(finding["text"]) or waiver["match"].search(finding["source"]))),
                      None)
        if waiver:
            waiver["used"] += 1
            waived[finding["rule"]] += 1
            continue
        open_findings[finding["rule"]] += 1
        place = f"{finding['file']}:{finding['line']}" if finding["file"] else "(no place)"
        print(f"{label}: FAIL, {place}: {finding['rule']}: {finding['text']}")
        status = 1

    for waiver in waivers:
        if not waiver["used"]:
            print(f"{label}: FAIL, the waiver on line {waiver['line']} of {arguments.waivers} "
                  f"({waiver['rule']}, {waiver['file']}) matched nothing")
            status = 1
        else:
            print(f"{label}: line {waiver['line']} of {arguments.waivers} ({waiver['rule']}, {waiver['file']}) "
                  f"waives {waiver['used']}")

    for rule in sorted(set(waived) | set(open_findings)):
        print(f"{label}: {rule}: {waived[rule]} waived, {open_findings[rule]} not waived")
    total = len(findings)
    print(f"{label}: {'FAIL' if status else 'pass'}, {total} warnings, "
          f"{sum(waived.values())} waived, {sum(open_findings.values())} not waived")
    sys.exit(status)


if __name__ == "__main__":
    main()
