#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MIN = 100.0
STRIP_MIN = 40.0
SCAN_CHAINS = 5
PADS_PER_SIDE = 20
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")

# orientation each macro must have, DEF names
ORIENTATION = {
    "u_ram_integ0": "N", "u_ram_integ1": "N", "u_ram_integ2": "FS", "u_ram_integ3": "FS",
    "u_ram_pilot": "N", "u_ram_code0": "N", "u_ram_code1": "FS",
}
# sides in package order, with the axis along each and its direction
SIDES = [("west", 1, False), ("north", 0, False), ("east", 1, True), ("south", 0, True)]


class Results:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"^set (\w+) (.+)$", line.strip())
            if found:
                settings[found.group(1)] = found.group(2).strip().strip("{}")
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None, "pins": set()}
                elif name and words[:1] == ["CLASS"] and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"]:
                    macros[name]["pins"].add(words[1])
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_def(path):
    design = {"components": {}, "rows": [], "nets": {}, "pins": {}, "wires": []}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += words
                if statement[-1] == ";":
                    store(design, section, statement)
                    statement = []
    return design


def store(design, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        place = words.index("+") if "+" in words else None
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component.update(status=word, x=float(words[index + 2]), y=float(words[index + 3]),
                                 orient=words[index + 5])
        design["components"][name] = component
    elif section in ("NETS", "SPECIALNETS"):
        pins = design["nets"].setdefault(name, [])
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                design["wires"].append((name, section, words[index + 1]))
    elif section == "PINS":
        net = words[words.index("NET") + 1] if "NET" in words else name
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        special = "SPECIAL" in words and "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")
        design["pins"][name] = {"net": unescape(net), "layers": layers, "supply": special}


def box(design, lefs, name):
    component = design["components"][name]
    width, height = lefs[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    x0, y0 = component["x"] / dbu, component["y"] / dbu
    return (x0, y0, x0 + width, y0 + height)


def core_box(design, row_height):
    dbu = design["dbu"]
    x0 = y0 = math.inf
    x1 = y1 = -math.inf
    for row in design["rows"]:
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        count_x, step_x = int(row[7]), float(row[11]) / dbu
        x0, y0 = min(x0, x), min(y0, y)
        x1, y1 = max(x1, x + count_x * step_x), max(y1, y + row_height)
    return (x0, y0, x1, y1)


def utilization(design, lefs, row_height):
    x0, y0, x1, y1 = core_box(design, row_height)
    area = 0.0
    for component in design["components"].values():
        lef = lefs.get(component["master"])
        if lef and (lef["class"] == "BLOCK" or lef["class"].startswith("CORE")):
            area += lef["size"][0] * lef["size"][1]
    return area / ((x1 - x0) * (y1 - y0))


def check_utilization(results, settings, start, placed, lefs):
    row_height = float(settings["row_height"])
    value = utilization(start, lefs, row_height)
    results.check("utilization at start", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{value:.4f} against {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    target = float(settings.get("core_utilization", "nan"))
    results.check("utilization setting", target == UTILIZATION, f"core_utilization {target}")
    print(f"NOTE utilization after placement: {utilization(placed, lefs, row_height):.4f}")


def find_macros(results, design):
    macros = {}
    for wrapper in ORIENTATION:
        found = [name for name in design["components"]
                 if re.search(rf"(^|[./]){wrapper}[./]u_macro$", name)]
        results.check(f"{wrapper} present", len(found) == 1, ", ".join(found) or "no instance")
        if len(found) == 1:
            macros[wrapper] = found[0]
    return macros


def check_macros(results, settings, design, lefs):
    macros = find_macros(results, design)
    if len(macros) != len(ORIENTATION):
        return
    core = core_box(design, float(settings["row_height"]))
    boxes = {wrapper: box(design, lefs, name) for wrapper, name in macros.items()}
    for wrapper, name in macros.items():
        component = design["components"][name]
        results.check(f"{wrapper} orientation", component["orient"] == ORIENTATION[wrapper],
                      f"{component['orient']}, wanted {ORIENTATION[wrapper]}")
        results.check(f"{wrapper} fixed", component["status"] == "FIXED", str(component["status"]))

    def near(value, low):
        return low <= value <= low + STRIP_MIN

    south = {wrapper: boxes[wrapper][1] - core[1] for wrapper in ("u_ram_integ2", "u_ram_integ3")}
    north = {wrapper: core[3] - boxes[wrapper][3] for wrapper in ("u_ram_pilot", "u_ram_code0")}
    for wrapper, strip in south.items():
        results.check(f"{wrapper} on the south edge", near(strip, STRIP_MIN), f"strip {strip:.2f} um")
    for wrapper, strip in north.items():
        results.check(f"{wrapper} on the north edge", near(strip, STRIP_MIN), f"strip {strip:.2f} um")
    west = boxes["u_ram_pilot"][0] - core[0]
    results.check("u_ram_pilot at the west end", near(west, STRIP_MIN), f"strip {west:.2f} um")
    corridor = boxes["u_ram_integ2"][0] - core[0]
    results.check("clock corridor west of u_ram_integ2", corridor >= STRIP_MIN, f"{corridor:.2f} um")
    results.check("u_ram_integ3 east of u_ram_integ2", boxes["u_ram_integ3"][0] >= boxes["u_ram_integ2"][2],
                  f"x {boxes['u_ram_integ3'][0]:.2f}")
    results.check("u_ram_code0 east of u_ram_pilot", boxes["u_ram_code0"][0] >= boxes["u_ram_pilot"][2],
                  f"x {boxes['u_ram_code0'][0]:.2f}")
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    cluster = [boxes[f"u_ram_integ{index}"] for index in range(4)]
    results.check("integration cluster in the south-west",
                  max(b[0] for b in cluster) < centre[0] and max(b[1] for b in cluster) < centre[1],
                  "lower-left corners west and south of the core centre")

    # channels between facing pin edges
    for low, high in (("u_ram_integ2", "u_ram_integ0"), ("u_ram_integ3", "u_ram_integ1"),
                      ("u_ram_code1", "u_ram_code0")):
        overlap = min(boxes[low][2], boxes[high][2]) - max(boxes[low][0], boxes[high][0])
        channel = boxes[high][1] - boxes[low][3]
        results.check(f"channel {low} to {high}", channel >= CHANNEL_MIN and overlap > 0,
                      f"{channel:.2f} um between pin edges")

    for key, least in (("edge_strip", STRIP_MIN), ("clock_corridor", STRIP_MIN), ("channel_min", CHANNEL_MIN)):
        value = float(settings.get(key, "0"))
        results.check(f"{key} setting", value >= least, f"{value} against at least {least}")

    # halos: no macro nor standard cell inside another macro's keep-out
    halo = float(settings.get("macro_halo", "0"))
    results.check("halo setting", halo > 0, f"macro_halo {halo}")
    for wrapper, (x0, y0, x1, y1) in boxes.items():
        intruders = []
        for other, (u0, v0, u1, v1) in boxes.items():
            if other != wrapper and u0 < x1 + halo and x0 - halo < u1 and v0 < y1 + halo and y0 - halo < v1:
                intruders.append(other)
        for name, component in design["components"].items():
            lef = lefs.get(component["master"])
            if not lef or not lef["class"].startswith("CORE") or component["x"] is None:
                continue
            u0, v0, u1, v1 = box(design, lefs, name)
            if u0 < x1 + halo and x0 - halo < u1 and v0 < y1 + halo and y0 - halo < v1:
                intruders.append(name)
        results.check(f"{wrapper} keep-out", not intruders,
                      f"{len(intruders)} inside {halo} um" + (f", such as {intruders[0]}" if intruders else ""))


def pad_order(rtl):
    with open(rtl) as text:
        return re.findall(r"^\s*(?:\(\*[^)]*\*\)\s*)?sg13g2_IOPad\w+\s+(u_pad_\w+)", text.read(), re.M)


def check_pads(results, design, lefs, rtl):
    expected = pad_order(rtl)
    results.check("pads listed in the RTL", len(expected) == 4 * PADS_PER_SIDE, f"{len(expected)} pads")
    die = [value / design["dbu"] for value in design["die"]]
    placed = {side: [] for side, _, _ in SIDES}
    for name in expected:
        component = design["components"].get(name)
        if not component or component["x"] is None:
            results.check(f"pad {name} placed", False, "missing or unplaced")
            continue
        x0, y0, x1, y1 = box(design, lefs, name)
        distance = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        side = min(distance, key=distance.get)
        placed[side].append((name, ((x0 + x1) / 2, (y0 + y1) / 2)))
    for index, (side, axis, down) in enumerate(SIDES):
        wanted = expected[index * PADS_PER_SIDE:(index + 1) * PADS_PER_SIDE]
        found = sorted(placed[side], key=lambda entry: entry[1][axis], reverse=down)
        names = [name for name, _ in found]
        wrong = [f"{got} for {want}" for got, want in zip(names, wanted) if got != want]
        results.check(f"{side} pad order", names == wanted,
                      f"{len(names)} pads" + (f", first difference {wrong[0]}" if wrong else ""))
        steps = [abs(b[1][axis] - a[1][axis]) for a, b in zip(found, found[1:])]
        even = bool(steps) and max(steps) - min(steps) <= 0.01
        results.check(f"{side} pads evenly spread", even,
                      f"pitch {min(steps):.2f} to {max(steps):.2f} um" if steps else "no pads")


def check_scan(results, settings, design, lefs):
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            loads.setdefault(net, []).append((component, pin))
            drivers[(component, pin)] = net
    masters = {name: component["master"] for name, component in design["components"].items()}
    flops = {name for name, master in masters.items() if "SCD" in lefs.get(master, {"pins": ()})["pins"]}
    first_stage = settings.get("sync_first_stage", "")
    lengths = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        net = drivers.get((f"u_pad_scan_in_{chain}", "p2c"))
        sink = (f"u_pad_scan_out_{chain}", "c2p")
        order = []
        problem = None
        while net is not None and problem is None:
            pending, reached, ends = [net], [], False
            while pending:
                current = pending.pop()
                for component, pin in loads.get(current, []):
                    if (component, pin) == sink:
                        ends = True
                    elif pin == "SCD" and component in flops:
                        reached.append(component)
                    elif pin == "A" and masters.get(component, "").startswith(BUFFERS):
                        pending.append(drivers.get((component, "X")))
                    elif pin == "A" and component == f"scan_out_gate_{chain}":
                        # the AND with test_mode in front of the chain's own scan_out pad
                        pending.append(drivers.get((component, "X")))
            if ends and not reached:
                break
            if len(reached) != 1:
                problem = f"net {net} reaches {len(reached)} scan inputs"
            elif reached[0] in seen:
                problem = f"{reached[0]} is in two chains or a loop"
            else:
                seen.add(reached[0])
                order.append(reached[0])
                net = drivers.get((reached[0], "Q"))
        if net is None and problem is None:
            problem = "the chain breaks off before scan_out"
        results.check(f"scan chain {chain}", problem is None, problem or f"{len(order)} flops")
        if order:
            results.check(f"scan chain {chain} end", not fnmatch.fnmatchcase(order[-1], first_stage),
                          f"ends on {order[-1]}")
        lengths.append(len(order))
    results.check("scan chains balanced", max(lengths) - min(lengths) <= 1, f"lengths {lengths}")
    results.check("every scan flop chained", seen == flops, f"{len(seen)} of {len(flops)}")
    results.check("scan chain setting", settings.get("scan_chains") == str(SCAN_CHAINS),
                  f"scan_chains {settings.get('scan_chains')}")


def check_layers(results, settings, design):
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings.get(key, "").partition("-")
        good = low in SIGNAL_LAYERS and high == TOP_SIGNAL_LAYER and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
        results.check(f"{key} setting", good, settings.get(key, "not set"))
    results.check("top_signal_layer setting", settings.get("top_signal_layer") == TOP_SIGNAL_LAYER,
                  settings.get("top_signal_layer", "not set"))
    high = [f"{net} on {layer}" for net, section, layer in design["wires"]
            if section == "NETS" and layer not in SIGNAL_LAYERS]
    high += [f"port {name} on {layer}" for name, pin in design["pins"].items() if not pin["supply"]
             for layer in pin["layers"] if layer not in SIGNAL_LAYERS]
    results.check("signals on Metal1 to Metal5", not high, f"{len(high)} above" + (f", such as {high[0]}" if high else ""))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed design")
    parser.add_argument("--def", dest="placed", required=True, help="placed design")
    parser.add_argument("--start-def", required=True, help="design before placement, scan flops in")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--rtl", required=True, help="top level with the pads in package order")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, pad and macro views")
    arguments = parser.parse_args()

    results = Results()
    try:
        settings = read_settings(arguments.settings)
        lefs = read_lefs(arguments.lef)
        placed = read_def(arguments.placed)
        start = read_def(arguments.start_def)
        check_utilization(results, settings, start, placed, lefs)
        check_macros(results, settings, placed, lefs)
        check_pads(results, placed, lefs, arguments.rtl)
        check_scan(results, settings, placed, lefs)
        check_layers(results, settings, placed)
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        results.check("inputs readable", False, f"{type(error).__name__}: {error}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
