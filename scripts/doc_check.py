#!/usr/bin/env python3
import argparse
import io
import pathlib
import re
import sys

import docutils
import docutils.core
import docutils.utils

REPORT = re.compile(r"^(?P<source>.*?):(?P<line>\d*): \((?P<kind>[A-Z]+)/(?P<level>\d)\) (?P<text>.*)$")

# Docutils takes a title over an underline of fewer than four characters, shorter than the title,
# for plain text and says so only at level 1, so these reports count as well.
SHORT_TITLE = re.compile(r"^Possible (title underline|incomplete section title).*too short")


def check(path):
    stream = io.StringIO()
    settings = {
        "report_level": docutils.utils.Reporter.INFO_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": stream,
        "file_insertion_enabled": True,
        "raw_enabled": False,
        "input_encoding": "utf-8",
    }
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        return [(str(path), "", "ERROR", f"cannot be read: {error}")]
    tree = docutils.core.publish_doctree(text, source_path=str(path), settings_overrides=settings)

    # a report starts with file, line and level, and the lines after it belong to it
    problems = []
    for line in stream.getvalue().splitlines():
        found = REPORT.match(line)
        if found:
            counted = (int(found.group("level")) >= docutils.utils.Reporter.WARNING_LEVEL
                       or SHORT_TITLE.match(found.group("text")))
            report = [found.group("source"), found.group("line"), found.group("kind"), found.group("text")]
            problems.append(report if counted else None)
        elif problems and problems[-1] and line.strip():
            problems[-1][3] += " " + line.strip()
        elif not problems and line.strip():
            problems.append([str(path), "", "ERROR", "a report that could not be read: " + line.strip()])
    problems = [problem for problem in problems if problem]
    if not tree.get("title"):
        problems.append([str(path), "1", "ERROR", "the document has no title"])
    return problems


def main():
    parser = argparse.ArgumentParser(description="build reStructuredText files and fail on any warning or error")
    parser.add_argument("paths", nargs="+", help="files, or folders searched for .rst files")
    arguments = parser.parse_args()

    files = []
    for name in arguments.paths:
        path = pathlib.Path(name)
        if path.is_dir():
            files.extend(sorted(path.rglob("*.rst")))
        elif path.is_file():
            files.append(path)
        else:
            print(f"doc_check: missing input {name}")
            sys.exit(1)
    if not files:
        print("doc_check: no .rst file found")
        sys.exit(1)

    total = 0
    for path in files:
        for source, line, kind, text in check(path):
            print(f"{source}:{line or '?'}: {kind}: {text}")
            total += 1
    summary = f"{len(files)} files, {total} warnings or errors (docutils {docutils.__version__})"
    print(f"doc_check: {'FAIL' if total else 'pass'}, {summary}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
