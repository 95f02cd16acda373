#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def fail(message):
    print(f"liberty_stubs: {message}", file=sys.stderr)
    sys.exit(1)


def read_groups(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]

    # groups as (kind, arguments, attributes, children)
    root = ("library_file", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            value = []
            position += 2
            while position < len(tokens) and tokens[position] not in (";", "}") and not (
                    value and position + 1 < len(tokens) and tokens[position + 1] in (":", "(")):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1][2][token] = " ".join(value)
            continue
        if following == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            continue
        fail(f"{path}: cannot read near token {position} ({token!r})")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def cell_ports(cell, bus_types):
    ports = []
    for kind, arguments, attributes, children in cell[3]:
        if kind not in ("pin", "bus") or not arguments:
            continue
        name = arguments[0]
        direction = attributes.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output", "inout"):
            fail(f"cell {cell[1][0]}: port {name} has direction {direction}")
        if kind == "pin" and "[" in name:
            continue
        width = None
        if kind == "bus":
            bus_type = bus_types.get(attributes.get("bus_type"))
            if bus_type is None:
                fail(f"cell {cell[1][0]}: bus {name} has no known bus_type")
            width = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
        ports.append((direction, width, name))
    return ports


def main():
    parser = argparse.ArgumentParser(description="port-only modules for library cells")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--instances-in", nargs="+", required=True, metavar="SOURCE")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # every word of the sources followed by an instance name and a port list
    words = set()
    for path in arguments.instances_in:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"missing input {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        words.update(re.findall(r"\b([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?\\?[A-Za-z_]\w*\s*\(", text, re.S))

    found = {}
    for path in arguments.liberty:
        root = read_groups(path)
        for library in root[3]:
            if library[0] != "library":
                continue
            bus_types = {group[1][0]: group[2] for group in library[3] if group[0] == "type" and group[1]}
            for cell in library[3]:
                if cell[0] == "cell" and cell[1] and cell[1][0] in words and cell[1][0] not in found:
                    found[cell[1][0]] = cell_ports(cell, bus_types)
    if not found:
        fail("the sources instantiate no cell of the Liberty files")

    lines = []
    for name in sorted(found):
        ports = found[name]
        if not ports:
            lines.append(f"module {name} ();")
        else:
            lines.append(f"module {name} (")
            declarations = []
            for direction, width, port in ports:
                range_text = f" [{width[0]}:{width[1]}]" if width else ""
                declarations.append(f"  {direction} wire{range_text} {port}")
            lines.append(",\n".join(declarations))
            lines.append(");")
        lines.append("endmodule")
        lines.append("")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"liberty_stubs: {len(found)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
