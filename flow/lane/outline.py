#!/usr/bin/env python3
"""Lane outline from the synthesized cell area."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
BANK_WIDTH = 784.48
BANK_HEIGHT = 336.46
HALO = 10.0
TARGET = 0.52
MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = ROW_HEIGHT
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def netlist_cells(path):
    """Cell counts of a mapped netlist and the number of pins tied to a constant."""
    with open(path) as text:
        netlist = text.read()
    counts = {}
    tie_nets = set()
    connections = []
    for master, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\((.*?)\);", netlist, re.M | re.S):
        counts[master] = counts.get(master, 0) + 1
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if pin in ("L_HI", "L_LO"):
                tie_nets.add(nets.strip())
            else:
                connections.extend(re.findall(r"[^\s{},]+", nets))
    if not counts:
        sys.exit(f"outline: no cells in {path}")
    ports = re.findall(r"^\s*assign\s+\S+\s*=\s*(\S+?)\s*;", netlist, re.M)
    tied = sum(1 for net in connections + ports if net in tie_nets)
    return counts, tied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="1_2_yosys.v from the synthesis step")
    parser.add_argument("liberty", help="standard-cell Liberty for cell areas")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts, tied = netlist_cells(args.netlist)

    # Count standard cells without the buffers that the floorplan removes
    logic_cells = 0
    logic_area = 0.0
    buffer_cells = 0
    for cell, count in counts.items():
        if cell.startswith("RM_"):
            continue
        if cell not in areas:
            sys.exit(f"outline: {cell} is not in {args.liberty}")
        if re.match(r"sg13g2_buf_\d+$", cell):
            buffer_cells += count
            continue
        logic_cells += count
        logic_area += count * areas[cell]

    # Add what scan replacement will take, and the tie cell that the floorplan
    # gives each tied pin (every flop without a reset has its RESET_B tied)
    flops = sum(counts.get(cell, 0) for cell in SCAN_TWINS)
    scan_area = sum(counts.get(cell, 0) * (areas[twin] - areas[cell]) for cell, twin in SCAN_TWINS.items())
    ties = sum(counts.get(cell, 0) for cell in TIE_CELLS)
    tie_area = (tied - ties) * areas["sg13g2_tiehi"]
    cell_area = logic_area + scan_area + tie_area

    core_width = math.ceil((2 * BANK_WIDTH + 2 * HALO) / SITE_WIDTH) * SITE_WIDTH
    band = cell_area / (TARGET * core_width) + 2 * HALO
    rows = math.ceil((2 * BANK_HEIGHT + band) / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    band = core_height - 2 * BANK_HEIGHT
    usable = core_width * (band - 2 * HALO)

    print(f"cells {logic_cells} without {buffer_cells} buffers, {flops} flops")
    print(f"area {logic_area:.0f} um2 + scan {scan_area:.0f} um2 + {tied} tie cells {tie_area:.0f} um2 = {cell_area:.0f} um2")
    print(f"band {cell_area:.0f} / (0.52 x {core_width:.2f}) + 2 x {HALO:.0f} -> {band:.2f} um ({rows} rows in the core)")
    print(f"utilization {cell_area / usable:.3f}")
    print(f"export DIE_AREA = 0 0 {core_width + 2 * MARGIN_X:.2f} {core_height + 2 * MARGIN_Y:.2f}")
    print(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {core_width + MARGIN_X:.2f} {core_height + MARGIN_Y:.2f}")


if __name__ == "__main__":
    main()
