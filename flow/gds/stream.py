import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--die", required=True, help="file for the die box in um: left bottom width height")
args = parser.parse_args()

# every master of the DEF stays an empty placeholder until its GDS is read
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.map_file = args.map
lefdef.macro_resolution_mode = 2
lefdef.dbu = 0.001
lefdef.via_cellname_prefix = "VIA_"
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_blockages = False
lefdef.produce_obstructions = False
lefdef.produce_lef_labels = False
lefdef.produce_net_names = False
lefdef.produce_inst_names = False
lefdef.produce_pin_names = False
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_fills = True

layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    fail(f"{args.def_file} has no design {args.top}")

placeholders = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
if not placeholders:
    fail("no cell of the DEF waits for a layout; the reader did not take the masters from GDS")

# a cell of the same name in two libraries is kept apart, never merged
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
for path in args.gds:
    layout.read(path, gds_options)

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    fail(f"no GDS holds {', '.join(missing)}")

top = layout.cell(args.top)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
if len(layout.top_cells()) != 1:
    fail("more than one top cell is left")

empty = sorted(name for name in placeholders if layout.cell(name).is_empty())
if empty:
    fail(f"cells without shapes: {', '.join(empty)}")

# the same number of each master as the DEF places
text = open(args.def_file).read()
section = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
placed = {}
for master in re.findall(r"^\s*- \S+ (\S+)", section, re.M):
    placed[master] = placed.get(master, 0) + 1
streamed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in placeholders:
        streamed[name] = streamed.get(name, 0) + instance.cell_inst.size()
if placed != streamed:
    differ = sorted(name for name in set(placed) | set(streamed) if placed.get(name) != streamed.get(name))
    fail("instances differ from the DEF: " + ", ".join(
        f"{name} {placed.get(name, 0)} in the DEF, {streamed.get(name, 0)} in the GDS" for name in differ))

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not die or not units:
    fail(f"{args.def_file} has no rectangular DIEAREA or no UNITS")
left, bottom, right, top_edge = (int(value) / int(units.group(1)) for value in die.groups())
with open(args.die, "w") as channel:
    channel.write(f"{left:g} {bottom:g} {right - left:g} {top_edge - bottom:g}\n")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.out, options)
print(f"stream: {args.out}, top {args.top}, {len(placeholders)} masters, "
      f"{top.child_instances()} instances, dbu {layout.dbu}")
