#!/usr/bin/env python3
# Minimum metal area along the lanes' edges

import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print("edge_min_area: the klayout Python module is missing", file=sys.stderr)
    sys.exit(2)

# The top's sign-off DRC reads each lane as a black box, with the lane's
# wires near its edge but without the vias placed in it. Minimum area is
# judged here on the full GDS instead, with the limits read from the deck.
RULES = ["M1.d", "M2.d", "M3.d", "M4.d", "M5.d"]
# Shapes are gathered from a window this much wider than the band. A shape
# that reaches the window's edge is at least this long, so its area is far
# above any minimum and it is not judged.
REACH_UM = 20.0


def fail(message, status=2):
    print(f"edge_min_area: {message}", file=sys.stderr)
    print("EDGE_MIN_AREA FAIL")
    sys.exit(status)


def default_deck():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")


def read_rules(deck_path):
    """Return {rule: (layer, datatype, min_area_um2)} from the kit's deck."""
    try:
        text = open(deck_path).read()
    except OSError as error:
        fail(f"cannot read the deck {deck_path}: {error}")
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r'^(Metal\d) = source\.polygons\("(\d+)/(\d+)"\)', text, re.M)}
    pattern = (r'(Metal\d)_outside_EdgeSeal\.ext_with_area\(\[\["<", ([0-9.]+)\.um2\]\]\)\s*'
               r'end\.\(\)\.output\("(M\d\.d)"')
    rules = {}
    for metal, limit, rule in re.findall(pattern, text):
        if metal not in layers:
            fail(f"the deck gives {rule} on {metal}, whose layer it does not define")
        rules[rule] = (*layers[metal], float(limit))
    missing = [rule for rule in RULES if rule not in rules]
    if missing:
        fail(f"the deck {deck_path} has no rule {', '.join(missing)}")
    return {rule: rules[rule] for rule in RULES}


def main():
    parser = argparse.ArgumentParser(description="Check M1.d to M5.d along the lanes' edges in the full GDS")
    parser.add_argument("--gds", default="build/flow_top/results/ihp-sg13g2/mci_top/antenna/6_final.gds")
    parser.add_argument("--top", default="mci_top")
    parser.add_argument("--macro", default="mci_lane")
    parser.add_argument("--deck", default=default_deck())
    parser.add_argument("--band", type=float, default=5.0, help="um on each side of a lane's edge")
    arguments = parser.parse_args()

    rules = read_rules(arguments.deck)
    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds} has no cell {arguments.top}")
    dbu = layout.dbu
    lanes = [inst for inst in top.each_inst() if inst.cell.name == arguments.macro]
    if not lanes:
        fail(f"{arguments.top} has no instance of {arguments.macro}")

    # The band: a ring on both sides of each lane's outline
    band = int(round(arguments.band / dbu))
    reach = int(round(REACH_UM / dbu))
    strips = []
    for inst in lanes:
        box = inst.bbox()
        ring = db.Region(box.enlarged(band, band)) - db.Region(box.enlarged(-band, -band))
        for side in (db.Box(box.left - band, box.bottom - band, box.left + band, box.top + band),
                     db.Box(box.right - band, box.bottom - band, box.right + band, box.top + band),
                     db.Box(box.left - band, box.bottom - band, box.right + band, box.bottom + band),
                     db.Box(box.left - band, box.top - band, box.right + band, box.top + band)):
            strips.append((inst, side, ring & db.Region(side)))

    violations = 0
    for rule, (layer, datatype, limit) in rules.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            fail(f"{arguments.gds} has no layer {layer}/{datatype} for {rule}")
        judged = 0
        small = 0
        seen = set()
        for inst, side, strip in strips:
            window = side.enlarged(reach, reach)
            shapes = db.Region(top.begin_shapes_rec_touching(index, window)).merged()
            edge = db.Region(window) - db.Region(window.enlarged(-1, -1))
            candidates = shapes.interacting(strip).not_interacting(edge)
            for polygon in candidates.each():
                key = (polygon.bbox().left, polygon.bbox().bottom, polygon.bbox().right, polygon.bbox().top, polygon.area())
                if key in seen:
                    continue
                seen.add(key)
                judged += 1
                area = polygon.area() * dbu * dbu
                if area < limit - 1e-9:
                    small += 1
                    box = polygon.bbox().to_dtype(dbu)
                    print(f"edge_min_area: {rule} {area:.4f} um2 < {limit} at ({box.left:.3f}, {box.bottom:.3f}) "
                          f"to ({box.right:.3f}, {box.top:.3f}) um, edge of {inst.cell.name} at "
                          f"({inst.dbbox().left:.2f}, {inst.dbbox().bottom:.2f})")
        if judged == 0:
            fail(f"no shape of {layer}/{datatype} lies along a lane's edge, so {rule} judged nothing")
        print(f"edge_min_area: {rule} ({layer}/{datatype}, {limit} um2): {judged} shapes judged, {small} below")
        violations += small

    print(f"edge_min_area: {len(lanes)} instances of {arguments.macro}, band {arguments.band} um, {arguments.gds}")
    if violations:
        print(f"edge_min_area: {violations} violation(s)")
        print("EDGE_MIN_AREA FAIL")
        return 1
    print("EDGE_MIN_AREA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
