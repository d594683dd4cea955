#!/usr/bin/env python3
# Lane abstract against the lane's DEF and GDS

import argparse
import re
import sys

import klayout.db as db

ROOT_DEF = "build/flow_lane/results/ihp-sg13g2/mci_lane/base/6_final.def"
ROOT_GDS = "build/flow_lane/results/ihp-sg13g2/mci_lane/base/6_final.gds"
ROOT_LEF = "build/views/mci_lane.lef"

# IHP SG13G2 GDS numbers of the routing layers: drawing, pin and text datatypes
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
TEXT_DATATYPE = 25
BOUNDARY = (189, 4)
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
# The abstract may leave a band along the outline free, where the rows end,
# so only the outline shrunk by this much must be obstructed
EDGE_BAND = 5000


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def judge(self, ok, text, details=()):
        if ok:
            self.passed += 1
            print(f"PASS  {text}")
        else:
            self.failed += 1
            print(f"FAIL  {text}")
            for line in list(details)[:10]:
                print(f"      {line}")
            if len(details) > 10:
                print(f"      and {len(details) - 10} more")


def um(value, units):
    return int(round(float(value) * units))


def read_lef(path):
    """Macro size, pins (layer, rectangles, use, direction, antenna lines) and obstruction layers."""
    macro = {"pins": {}, "obs": {}, "size": None, "origin": (0, 0), "name": None}
    units = 1000
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE" and section is None:
                macro["size"] = (um(words[1], units), um(words[3], units))
            elif key == "ORIGIN" and section is None:
                macro["origin"] = (um(words[1], units), um(words[2], units))
            elif key == "PIN":
                pin = {"name": words[1], "rects": set(), "use": "SIGNAL", "direction": None, "antenna": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "END" and section == "pin" and len(words) > 1 and pin and words[1] == pin["name"]:
                section = None
                pin = None
            elif key == "END" and section == "obs" and len(words) == 1:
                section = None
            elif section == "pin" and key == "USE":
                pin["use"] = words[1]
            elif section == "pin" and key == "DIRECTION":
                pin["direction"] = words[1]
            elif section == "pin" and key.startswith("ANTENNA"):
                pin["antenna"].append(key)
            elif section in ("pin", "obs") and key == "LAYER":
                layer = words[1]
            elif section in ("pin", "obs") and key == "RECT":
                try:
                    x1, y1, x2, y2 = (um(word, units) for word in words[1:5])
                except ValueError:
                    raise SystemExit(f"check_lane_lef: {path}:{number}: cannot read '{raw.strip()}'")
                rect = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "pin":
                    pin["rects"].add(rect)
                else:
                    macro["obs"].setdefault(layer, []).append(rect[1:])
    return macro


def orient(x1, y1, x2, y2, orientation):
    """Turn a port rectangle about the pin's origin."""
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }
    turn = turns[orientation]
    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_def(path):
    """Die area and each pin's rectangles in absolute coordinates."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die or units != 1000:
        raise SystemExit(f"check_lane_lef: {path}: no rectangular DIEAREA in 1000 units per micron")
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins_section:
        raise SystemExit(f"check_lane_lef: {path}: no PINS section")
    pins = {}
    for entry in pins_section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            if entry.strip():
                raise SystemExit(f"check_lane_lef: {path}: cannot read pin entry '{entry.strip()[:80]}'")
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        pin = {"name": name.group(1), "use": use.group(1) if use else "SIGNAL", "rects": set()}
        # A pin may have several ports, each with its shapes and one placement
        for port in re.split(r"\+ PORT", entry)[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise SystemExit(f"check_lane_lef: {path}: pin {pin['name']} has a port without a placement")
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                ax1, ay1, ax2, ay2 = orient(int(x1), int(y1), int(x2), int(y2), orientation)
                pin["rects"].add((layer, px + ax1, py + ay1, px + ax2, py + ay2))
        pins[pin["name"]] = pin
    return (int(die.group(1)), int(die.group(2)), int(die.group(3)), int(die.group(4))), pins


def read_gds(path, top):
    """Boundary, pin shapes and labels of the top cell, by routing layer."""
    layout = db.Layout()
    layout.read(path)
    if abs(layout.dbu - 0.001) > 1e-9:
        raise SystemExit(f"check_lane_lef: {path}: database unit {layout.dbu}, not 0.001")
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"check_lane_lef: {path}: no cell {top}")
    boundary = None
    index = layout.find_layer(*BOUNDARY)
    if index is not None:
        box = cell.bbox_per_layer(index)
        if not box.empty():
            boundary = (box.left, box.bottom, box.right, box.top)
    shapes = {}
    labels = {}
    for name, number in GDS_LAYERS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_box() or shape.is_polygon():
                    box = shape.bbox()
                    shapes.setdefault(name, set()).add((box.left, box.bottom, box.right, box.top))
        index = layout.find_layer(number, TEXT_DATATYPE)
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    point = shape.text_trans.disp
                    labels.setdefault(shape.text_string, []).append((name, point.x, point.y))
    return boundary, shapes, labels


def inside(point, rect):
    _, x, y = point
    _, x1, y1, x2, y2 = rect
    return x1 <= x <= x2 and y1 <= y <= y2


def main():
    parser = argparse.ArgumentParser(description="Hold the lane's LEF to its DEF and GDS")
    parser.add_argument("--lef", default=ROOT_LEF)
    parser.add_argument("--def", dest="def_file", default=ROOT_DEF)
    parser.add_argument("--gds", default=ROOT_GDS)
    parser.add_argument("--top", default="mci_lane")
    options = parser.parse_args()

    for path in (options.lef, options.def_file, options.gds):
        try:
            open(path).close()
        except OSError:
            print(f"check_lane_lef: {path} is missing")
            print("CHECK_LANE_LEF FAIL")
            return 1
    print(f"check_lane_lef: {options.lef} against {options.def_file} and {options.gds}")

    macro = read_lef(options.lef)
    die, def_pins = read_def(options.def_file)
    boundary, gds_shapes, gds_labels = read_gds(options.gds, options.top)
    checks = Checks()

    # Outline
    outline = (macro["origin"][0], macro["origin"][1], macro["origin"][0] + macro["size"][0],
               macro["origin"][1] + macro["size"][1]) if macro["size"] else None
    checks.judge(macro["name"] == options.top, f"LEF macro is {macro['name']}")
    checks.judge(outline == die, f"LEF outline {outline} equals the DEF die area {die}")
    checks.judge(boundary == die, f"GDS boundary {boundary} equals the DEF die area {die}")

    # Pin names
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    checks.judge(lef_signals == def_signals, f"{len(lef_signals)} signal pins in the LEF, {len(def_signals)} in the DEF",
                 [f"only in the LEF: {name}" for name in sorted(lef_signals - def_signals)] +
                 [f"only in the DEF: {name}" for name in sorted(def_signals - lef_signals)])

    # Pin layers and positions against the DEF
    moved = []
    for name in sorted(lef_signals & def_signals):
        if macro["pins"][name]["rects"] != def_pins[name]["rects"]:
            moved.append(f"{name}: LEF {sorted(macro['pins'][name]['rects'])}, DEF {sorted(def_pins[name]['rects'])}")
    checks.judge(not moved, "every signal pin has the DEF's layer and rectangle", moved)

    # Pin shapes and labels in the GDS
    unshaped = []
    unlabelled = []
    for name in sorted(lef_signals):
        for rect in sorted(macro["pins"][name]["rects"]):
            if rect[1:] not in gds_shapes.get(rect[0], set()):
                unshaped.append(f"{name}: no {rect[0]} pin shape at {rect[1:]}")
        points = gds_labels.get(name, [])
        if not any(point[0] == rect[0] and inside(point, rect) for point in points for rect in macro["pins"][name]["rects"]):
            unlabelled.append(f"{name}: labels at {points}, none inside its LEF pin")
    checks.judge(not unshaped, "every signal pin has its shape on the pin layer of the GDS", unshaped)
    checks.judge(not unlabelled, "every signal pin has its label inside the pin in the GDS", unlabelled)
    layers = sorted({rect[0] for name in lef_signals for rect in macro["pins"][name]["rects"]})
    print(f"check_lane_lef: signal pins on {', '.join(layers)}")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None:
            checks.judge(False, f"{name} is a pin of the LEF")
            continue
        rects = pin["rects"]
        checks.judge(pin["use"] == use and rects and all(rect[0] == SUPPLY_LAYER for rect in rects),
                     f"{name} is USE {pin['use']} with {len(rects)} straps on {SUPPLY_LAYER}")
        problems = []
        if name in def_pins and rects != def_pins[name]["rects"]:
            problems.append(f"DEF has {len(def_pins[name]['rects'])} rectangles, {len(rects ^ def_pins[name]['rects'])} differ")
        problems += [f"no pin shape at {rect[1:]}" for rect in sorted(rects) if rect[1:] not in gds_shapes.get(rect[0], set())]
        if not any(inside(point, rect) for point in gds_labels.get(name, []) for rect in rects):
            problems.append("no label on a strap")
        checks.judge(not problems, f"{name} straps match the DEF and the GDS", problems)

    # Obstructions over the outline on every signal layer
    uncovered = []
    for layer in SIGNAL_LAYERS:
        region = db.Region([db.Box(*rect) for rect in macro["obs"].get(layer, [])])
        core = db.Region(db.Box(die[0] + EDGE_BAND, die[1] + EDGE_BAND, die[2] - EDGE_BAND, die[3] - EDGE_BAND))
        if not (core - region).is_empty():
            uncovered.append(f"{layer}: {(core - region).area() / 1e6:.1f} um2 inside the edge band is not obstructed")
    checks.judge(not uncovered, f"obstructions cover the outline on {', '.join(SIGNAL_LAYERS)}", uncovered)

    # Antenna data, reported only
    with_antenna = sorted(name for name in lef_signals if macro["pins"][name]["antenna"])
    if with_antenna:
        keys = sorted({key for name in with_antenna for key in macro["pins"][name]["antenna"]})
        print(f"check_lane_lef: antenna data on {len(with_antenna)} of {len(lef_signals)} signal pins ({', '.join(keys)})")
    else:
        print(f"check_lane_lef: no antenna data on any of the {len(lef_signals)} signal pins yet")

    print(f"check_lane_lef: {checks.passed} checks pass, {checks.failed} fail")
    print("CHECK_LANE_LEF FAIL" if checks.failed else "CHECK_LANE_LEF PASS")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
