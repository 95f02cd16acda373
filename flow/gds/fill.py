import argparse
import multiprocessing
import sys

import klayout.db as db

EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
WIRING = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
FILL_PURPOSE, NO_FILL_PURPOSE, SLIT_PURPOSE = 22, 23, 24

# Activ and GatPoly: one tile, GatPoly over Activ with an end cap of 0.2 um, both under the 5 um width limit
PITCH = 6.0
ACTIV_MARGIN = 0.75
GATPOLY_MARGIN = 0.55
# keep-out around every cell: the largest filler spacing (Activ:filler to PWell:block)
CELL_CLEARANCE = 1.5
SEAL_CLEARANCE = 3.0

# Metal: large squares first, then small ones in what is left, at the kit's 0.42 um from each
# other and from any metal. The small squares are tried on shifted copies of one lattice, since
# the channels between routed wires are narrow and a single lattice misses most of them. The
# core window at (1200, 800) um held 23.3% of Metal2 with the small squares on one lattice and
# 25.7% with the shifted copies, against the 25% minimum of every 800 um window.
METAL_LARGE = (2.4, 3.0)
METAL_SMALL = (1.0, 1.42)
METAL_SHIFTS = [(0.0, 0.0), (0.71, 0.0), (0.0, 0.71), (0.71, 0.71),
                (0.355, 0.355), (1.065, 1.065), (0.355, 1.065), (1.065, 0.355)]

# The fill aims to leave every layer 3 points inside each density bound, globally and in every
# 800 um window, so that a later metal change or a window placed elsewhere still passes. Metal4
# and Metal5 carry the pads' and the grid's wide metal, about a third of the die, and at the
# large squares' pitch of 3.0 um ended 1.4 and 0.8 points under the 60% global maximum (release
# 1.0), so their large squares stand at 3.4 um. Metal2 is routed densely in the core, where the
# small squares left a window 0.6 points over its 25% minimum, so bars of 1.0 x 3.0 um along its
# vertical tracks go into the long channels between wires before the small squares.
LARGE_PITCH = {"Metal4": 3.4, "Metal5": 3.4}
METAL_BARS = {"Metal2": ((1.0, 3.0), (1.42, 3.42))}
BAR_SHIFTS = [(0.0, 0.0), (0.71, 0.0), (0.0, 1.71), (0.71, 1.71)]
METAL_SPACE = 0.42
METAL_CLEARANCE = 0.42
TRANS_CLEARANCE = 1.0

# work in squares of 33 tile pitches; metal fill keeps half its spacing from a square's edge
SQUARE = 33 * PITCH


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def um(value):
    return round(value / dbu)


def shapes(layer, purpose, box):
    index = layout.find_layer(layer, purpose)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_overlapping(index, box))


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for (layer, purpose), box in boxes:
        cell.shapes(layout.layer(layer, purpose)).insert(box)
    return cell


def count(cell):
    return sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("gds")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != args.top:
    fail(f"{args.gds} must have the one top cell {args.top}, not {[cell.name for cell in tops]}")
top = tops[0]
dbu = layout.dbu

edge_seal = layout.find_layer(*EDGE_SEAL)
if edge_seal is None:
    fail(f"{args.gds} has no seal ring")
seal = db.Region(top.begin_shapes_rec(edge_seal))
seal.merge()
inside = seal.holes().sized(-um(SEAL_CLEARANCE))
if inside.is_empty():
    fail("the seal ring encloses nothing")

# wiring cells of the DEF carry only metal and cuts, and the seal ring is left by its own margin
wiring_layers = {index for index in layout.layer_indexes() if layout.get_info(index).layer in WIRING}
outlines = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    layers = [index for index in layout.layer_indexes() if not cell.bbox(index).empty()]
    if all(index in wiring_layers for index in layers) or not cell.bbox(edge_seal).empty():
        continue
    outlines.insert(instance.bbox())
outlines.merge()
device_area = inside - outlines.sized(um(CELL_CLEARANCE))

pitch = um(PITCH)
tile = db.Box(0, 0, pitch, pitch)
device_tile = fill_cell("dmd_fill_activ_gatpoly", [
    (ACTIV_FILL, tile.enlarged(-um(ACTIV_MARGIN), -um(ACTIV_MARGIN))),
    (GATPOLY_FILL, tile.enlarged(-um(GATPOLY_MARGIN), -um(GATPOLY_MARGIN))),
])
# each layer's tiles in the order they are tried: cell, width, height, pitch in x and y, shift
def metal_tile(name, layer, width, height):
    label = f"{width}x{height}" if width != height else f"{width}"
    return fill_cell(f"dmd_fill_{name.lower()}_{label.replace('.', 'p')}",
                     [((layer, FILL_PURPOSE), db.Box(0, 0, um(width), um(height)))])


metal_tiles = {}
for name, layer in METALS.items():
    side, pitch = METAL_LARGE
    pitch = LARGE_PITCH.get(name, pitch)
    tiles = [(metal_tile(name, layer, side, side), side, side, pitch, pitch, (0.0, 0.0))]
    if name in METAL_BARS:
        (width, height), (step_x, step_y) = METAL_BARS[name]
        bar = metal_tile(name, layer, width, height)
        tiles += [(bar, width, height, step_x, step_y, shift) for shift in BAR_SHIFTS]
    side, pitch = METAL_SMALL
    small = metal_tile(name, layer, side, side)
    tiles += [(small, side, side, pitch, pitch, shift) for shift in METAL_SHIFTS]
    metal_tiles[name] = tiles

box = top.bbox()
step = um(SQUARE)
origin = db.Point(box.left - box.left % pitch, box.bottom - box.bottom % pitch)
edge = um(METAL_SPACE / 2)
squares = [db.Box(x, y, x + step, y + step)
           for y in range(origin.y, box.top, step) for x in range(origin.x, box.right, step)]
fill_cells = {device_tile.cell_index()} | {tile[0].cell_index() for tiles in metal_tiles.values() for tile in tiles}


def fill_square(square):
    reach = square.enlarged(um(TRANS_CLEARANCE) + 1, um(TRANS_CLEARANCE) + 1)

    # Activ and GatPoly on one grid for the whole die, so that no tile is lost at a square's edge
    part = device_area & db.Region(square)
    if not part.is_empty():
        top.fill_region(part, device_tile.cell_index(), tile, db.Point(square.left, square.bottom))

    # metal on one lattice for the whole die, so that tiles of neighbouring
    # polygons keep their spacing and every tile lies on the 5 nm grid
    blocked = shapes(*TRANS, reach).sized(um(TRANS_CLEARANCE)) + shapes(*NO_METAL_FILL, reach)
    open_square = (inside & db.Region(square.enlarged(-edge, -edge))) - blocked
    for name, layer in METALS.items():
        metal = shapes(layer, 0, reach) + shapes(layer, 2, reach) + shapes(layer, FILL_PURPOSE, reach)
        keep_out = metal.sized(um(METAL_CLEARANCE)) + shapes(layer, NO_FILL_PURPOSE, reach) \
            + shapes(layer, SLIT_PURPOSE, reach)
        part = open_square - keep_out
        for cell, width, height, step_x, step_y, (shift_x, shift_y) in metal_tiles[name]:
            if part.is_empty():
                break
            # polygons that take no tile of this kind go on to the next with what the others left
            left = db.Region()
            untouched = db.Region()
            top.fill_region(part, cell.cell_index(), db.Box(0, 0, um(width), um(height)),
                            db.Vector(um(step_x), 0), db.Vector(0, um(step_y)),
                            origin + db.Vector(um(shift_x), um(shift_y)),
                            left, db.Vector(um(METAL_SPACE), um(METAL_SPACE)), untouched)
            part = left + untouched


# Each worker fills its share of the squares in its own copy of the layout and hands back the
# fill instances as plain numbers.
def worker(share):
    for square in squares[share::workers]:
        fill_square(square)
    placed = []
    for instance in top.each_inst():
        if instance.cell_index in fill_cells:
            array = instance.cell_inst
            placed.append((instance.cell_index, array.trans.disp.x, array.trans.disp.y,
                           array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
    return placed


workers = max(1, args.threads)
with multiprocessing.get_context("fork").Pool(workers) as pool:
    results = pool.map(worker, range(workers))
for placed in results:
    for index, x, y, ax, ay, bx, by, na, nb in placed:
        top.insert(db.CellInstArray(index, db.Trans(db.Vector(x, y)), db.Vector(ax, ay), db.Vector(bx, by), na, nb))

placed = count(device_tile)
if placed == 0:
    fail("no Activ and GatPoly fill fits")
report = [f"activ_gatpoly {placed} tiles of {PITCH} um"]
for name, tiles in metal_tiles.items():
    kinds = {}
    for cell, width, height, *_ in tiles:
        kinds[cell.cell_index()] = (cell, f"{width} um" if width == height else f"{width} x {height} um")
    numbers = [(count(cell), label) for cell, label in kinds.values()]
    if sum(number for number, _ in numbers) == 0:
        fail(f"no {name} fill fits")
    report.append(f"{name} " + ", ".join(f"{number} of {label}" for number, label in numbers))

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.out, options)
print("fill: " + "; ".join(report))
