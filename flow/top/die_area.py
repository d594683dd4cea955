#!/usr/bin/env python3
# Die and core of mci_top from the lane outline

import os
import re
import sys


def snap_up(value, pitch):
    return round(-(-round(value / pitch, 6) // 1) * pitch, 3)


def lane_size(lef_path):
    try:
        with open(lef_path) as lef:
            text = lef.read()
    except OSError as error:
        sys.exit(f"die_area.py: cannot read the lane abstract: {error}")
    match = re.search(r"MACRO\s+mci_lane\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"die_area.py: no SIZE for mci_lane in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("die", "core"):
        sys.exit("usage: die_area.py die|core LANE_LEF")
    lane_width, lane_height = lane_size(sys.argv[2])
    edge = float(os.environ.get("TOP_CORE_EDGE", "10.08"))
    column = float(os.environ.get("TOP_COLUMN_WIDTH", "640"))
    channel = float(os.environ.get("TOP_CHANNEL_WIDTH", "40"))
    strip = float(os.environ.get("TOP_STRIP_HEIGHT", "30"))
    east = float(os.environ.get("TOP_EAST_STRIP", "20"))

    # Place the lane row on the Metal3 track grid, with equal strips above and below
    lane_y = snap_up(edge + strip, 0.42)
    die_height = snap_up(2 * lane_y + lane_height, 0.42)
    die_width = snap_up(2 * edge + column + 4 * (channel + lane_width) + east, 0.48)

    # Start the core on a whole site and a whole row
    core_x = snap_up(edge, 0.48)
    core_y = snap_up(edge, 3.78)
    if sys.argv[1] == "die":
        print(f"0 0 {die_width:.3f} {die_height:.3f}")
    else:
        print(f"{core_x:.3f} {core_y:.3f} {die_width - core_x:.3f} {die_height - core_y:.3f}")


if __name__ == "__main__":
    main()
