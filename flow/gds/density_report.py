import argparse
import sys

import klayout.db as db

# layer, drawn and fill purposes, the global bounds and the bounds of every 800 um window (in %),
# as the kit's density rules give them; None where a rule sets no bound
RULES = [
    ("Activ", (1, 0), (1, 22), (35.0, 55.0), (25.0, 65.0)),
    ("GatPoly", (5, 0), (5, 22), (15.0, None), None),
    ("Metal1", (8, 0), (8, 22), (35.0, 60.0), (25.0, 75.0)),
    ("Metal2", (10, 0), (10, 22), (35.0, 60.0), (25.0, 75.0)),
    ("Metal3", (30, 0), (30, 22), (35.0, 60.0), (25.0, 75.0)),
    ("Metal4", (50, 0), (50, 22), (35.0, 60.0), (25.0, 75.0)),
    ("Metal5", (67, 0), (67, 22), (35.0, 60.0), (25.0, 75.0)),
    ("TopMetal1", (126, 0), (126, 22), (25.0, 70.0), None),
    ("TopMetal2", (134, 0), (134, 22), (25.0, 70.0), None),
]
SLIT_PURPOSE = 24
WINDOW = 800.0
STEP = 400.0


def fail(message):
    print(f"density report: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--margin", type=float, default=3.0, help="points to keep from every bound")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("gds")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = [cell for cell in layout.top_cells() if cell.name == args.top]
if len(tops) != 1:
    fail(f"{args.gds} has no top cell {args.top}")
top = tops[0]
dbu = layout.dbu
chip = top.bbox()
if chip.empty():
    fail(f"{args.top} is empty")


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.tiles[(ix, iy)] = value


# area in each tile of half a window, from which every window and the whole die add up
def tile_areas(layer, purpose, with_fill):
    processor = db.TilingProcessor()
    processor.tile_size(STEP, STEP)
    processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
    processor.threads = args.threads
    names = {"drawn": (layer, purpose), "fill": (layer, 22), "slit": (layer, SLIT_PURPOSE)}
    for key, (number, kind) in names.items():
        index = layout.find_layer(number, kind)
        if index is None:
            index = layout.layer(number, kind)
        processor.input(key, layout, top.cell_index(), index)
    receiver = Areas()
    processor.output("areas", receiver)
    shapes = "(drawn + fill) - slit" if with_fill else "drawn - slit"
    processor.queue(f"_output(areas, ({shapes}).area(_tile.bbox))")
    processor.execute("density")
    return receiver.tiles


def percent(area, box):
    return 100.0 * area / box.area()


tiles_x = round(chip.width() * dbu / STEP)
tiles_y = round(chip.height() * dbu / STEP)
if abs(tiles_x * STEP - chip.width() * dbu) > 1e-6 or abs(tiles_y * STEP - chip.height() * dbu) > 1e-6:
    fail(f"the die of {chip.width() * dbu} x {chip.height() * dbu} um is no multiple of {STEP} um")
span = round(WINDOW / STEP)
windows = [(x, y) for y in range(tiles_y - span + 1) for x in range(tiles_x - span + 1)]
chip_um2 = chip.width() * dbu * chip.height() * dbu
window_um2 = WINDOW * WINDOW


def window_sum(tiles, x, y):
    return sum(tiles.get((x + dx, y + dy), 0.0) for dx in range(span) for dy in range(span))


rows = []
misses = []
for name, drawn_layer, fill_layer, global_bounds, window_bounds in RULES:
    total = tile_areas(*drawn_layer, True)
    drawn = tile_areas(*drawn_layer, False)
    if len(total) != tiles_x * tiles_y or len(drawn) != len(total):
        fail(f"{name}: {len(total)} of the {tiles_x * tiles_y} tiles came back")
    area_unit = dbu * dbu
    overall = 100.0 * sum(total.values()) * area_unit / chip_um2
    drawn_share = 100.0 * sum(drawn.values()) * area_unit / chip_um2
    fill_share = overall - drawn_share
    checks = [("global", overall, global_bounds, "")]
    if window_bounds:
        densities = [(100.0 * window_sum(total, x, y) * area_unit / window_um2,
                      100.0 * window_sum(drawn, x, y) * area_unit / window_um2, (x, y)) for x, y in windows]
        low = min(densities, key=lambda item: item[0])
        high = max(densities, key=lambda item: item[0])
        for label, (value, drawn_value, (x, y)) in (("window min", low), ("window max", high)):
            place = f"({chip.left * dbu + x * STEP:.0f}, {chip.bottom * dbu + y * STEP:.0f}), drawn {drawn_value:.1f}%"
            checks.append((label, value, window_bounds, place))
    for label, value, bounds, place in checks:
        lower, upper = bounds
        above = value - lower if lower is not None else float("inf")
        below = upper - value if upper is not None else float("inf")
        room = {"global": min(above, below), "window min": above, "window max": below}[label]
        bound_text = f"{lower if lower is not None else '-'}..{upper if upper is not None else '-'}"
        note = "" if room >= args.margin else "MISS"
        if note:
            misses.append(f"{name} {label} {value:.1f}% within {args.margin} points of {bound_text}")
        rows.append((name, label, value, bound_text, room, note, place if label != "global" else
                     f"drawn {drawn_share:.1f}%, fill {fill_share:.1f}%"))

print(f"density by layer in {args.gds}, {len(windows)} windows of {WINDOW:.0f} um at a step of {STEP:.0f} um;"
      f" aim: {args.margin} points from every bound")
print(f"{'layer':10} {'where':11} {'density':>9} {'bounds':>10} {'room':>6}  {'':4} detail")
for name, label, value, bound_text, room, note, place in rows:
    room_text = f"{room:6.2f}" if room != float("inf") else "     -"
    print(f"{name:10} {label:11} {value:7.2f}% {bound_text:>10} {room_text}  {note:4} {place}")
if misses:
    print(f"{len(misses)} densities within {args.margin} points of a bound, the first: {misses[0]}")
    sys.exit(1)
print("every density keeps its margin")
