#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

HOLD_SHARE_LIMIT = 0.08


def fail(message):
    print(f"hold_area: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        try:
            text = open(path, errors="replace")
        except OSError as error:
            fail(f"missing input {path}: {error.strerror}")
        with text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    for name, macro in macros.items():
        if macro["class"] is None or macro["size"] is None:
            fail(f"LEF macro {name} has no CLASS or SIZE")
    return macros


def read_def(path, macros, sites):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))

    # core: the box around every row
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        fail(f"{path}: rows missing or not understood")
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            fail(f"{path}: no LEF defines the site {site}")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + (int(columns) - 1) * int(step_x) / scale + width,
                      y + (int(lines) - 1) * int(step_y) / scale + height))
    core_area = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
        (max(box[3] for box in boxes) - min(box[1] for box in boxes))

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    declared = int(text[start:].split()[1])
    components = []
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: component not understood: {' '.join(words)[:80]}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    for name, master in components:
        if master not in macros:
            fail(f"{path}: {name} is a {master}, which no LEF defines")
    return core_area, components


def area(macros, master):
    width, height = macros[master]["size"]
    return width * height


def utilization(macros, core_area, components):
    used = sum(area(macros, master) for _, master in components if macros[master]["class"] in ("CORE", "BLOCK"))
    return used / core_area


def is_hold(name, master, patterns, cells):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) or \
        any(fnmatch.fnmatchcase(master, cell) for cell in cells)


parser = argparse.ArgumentParser()
parser.add_argument("--start-def", required=True)
parser.add_argument("--final-def", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--hold-name", action="append", default=[],
                    help="instance names of hold buffers (glob)")
parser.add_argument("--hold-cell", action="append", default=[],
                    help="cells that serve only hold (glob)")
parser.add_argument("--report")
args = parser.parse_args()
if not args.hold_name and not args.hold_cell:
    fail("no --hold-name or --hold-cell tells which cells are hold buffers")

macros = read_lefs(args.lef)
sites = {}
for path in args.lef:
    with open(path, errors="replace") as text:
        for site, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text.read(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"{path}: site {site} has no SIZE")
            sites[site] = (float(size.group(1)), float(size.group(2)))

start_core, start_cells = read_def(args.start_def, macros, sites)
final_core, final_cells = read_def(args.final_def, macros, sites)

cell_area = sum(area(macros, master) for _, master in final_cells if macros[master]["class"] == "CORE")
hold = [(name, master) for name, master in final_cells
        if macros[master]["class"] == "CORE" and is_hold(name, master, args.hold_name, args.hold_cell)]
hold_area = sum(area(macros, master) for _, master in hold)
if cell_area <= 0:
    fail(f"{args.final_def} holds no standard cell")
share = hold_area / cell_area

by_cell = {}
for _, master in hold:
    by_cell[master] = by_cell.get(master, 0) + 1

lines = [
    f"start design         {args.start_def}",
    f"final design         {args.final_def}",
    f"utilization_start    {utilization(macros, start_core, start_cells):.4f}",
    f"utilization_final    {utilization(macros, final_core, final_cells):.4f}",
    f"cell_area_um2        {cell_area:.1f}",
    f"hold_cells           {len(hold)}",
    f"hold_area_um2        {hold_area:.1f}",
    f"hold_share           {share:.4f} (limit {HOLD_SHARE_LIMIT:.2f})",
]
lines += [f"  {master:24s} {count}" for master, count in sorted(by_cell.items())]
if share > HOLD_SHARE_LIMIT:
    lines.append(f"FAIL hold buffers take {share * 100:.2f}% of the standard-cell area, over {HOLD_SHARE_LIMIT * 100:.0f}%")
else:
    lines.append(f"PASS hold buffers take {share * 100:.2f}% of the standard-cell area")
print("\n".join(lines))
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
sys.exit(1 if share > HOLD_SHARE_LIMIT else 0)
