#!/usr/bin/env python3
"""Run-time SRAM LEF with antenna gate areas for the lane's own wire"""

import argparse
import os
import re
import sys

# The kit's cumulative metal ratio for Metal1 to TopMetal2, and a margin for
# the deck's gate areas, which came out 0.5% below the LEF's on lane-r10
LIMIT = 200.0
MARGIN = 10.0

GATE = re.compile(r"^(\s*ANTENNAGATEAREA\s+)([0-9.eE+-]+)(.*)$")
CAR = re.compile(r"^\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)")


def scale_pin(lines):
    """Shrink an input pin's gate areas by the macro's own cumulative ratio.

    OpenROAD's antenna checker counts only the wire outside the macro and
    drops ANTENNAMAXAREACAR, while the deck adds the macro's own metal to the
    lane's. With each gate area scaled by (LIMIT - MARGIN - car) / LIMIT, the
    checker's limit on the lane's wire becomes LIMIT - MARGIN - car.
    """
    if not any(re.match(r"\s*DIRECTION\s+INPUT\b", line) for line in lines):
        return lines, False
    ratios = [float(found.group(1)) for found in map(CAR.match, lines) if found]
    if not ratios:
        return lines, False
    factor = (LIMIT - MARGIN - max(ratios)) / LIMIT
    if factor <= 0.05:
        sys.exit(f"sram_lef: a pin's own ratio {max(ratios)} leaves no room under {LIMIT}")
    scaled = []
    for line in lines:
        found = GATE.match(line)
        if found:
            line = f"{found.group(1)}{float(found.group(2)) * factor:.6g}{found.group(3)}\n"
        scaled.append(line)
    return scaled, True


def convert(source, target):
    with open(source) as text:
        lines = text.readlines()
    output = []
    pin = None
    body = []
    pins = 0
    for line in lines:
        words = line.split()
        if pin is None and len(words) == 2 and words[0] == "PIN":
            pin = words[1]
            body = [line]
            continue
        if pin is not None:
            body.append(line)
            if len(words) == 2 and words[0] == "END" and words[1] == pin:
                body, changed = scale_pin(body)
                pins += changed
                output.extend(body)
                pin = None
            continue
        output.append(line)
    if pin is not None:
        sys.exit(f"sram_lef: {source} ends inside pin {pin}")
    if pins == 0:
        sys.exit(f"sram_lef: {source} has no input pin with ANTENNAMAXAREACAR")
    temporary = target + ".part"
    with open(temporary, "w") as text:
        text.writelines(output)
    os.replace(temporary, target)
    print(f"sram_lef: {os.path.basename(target)} with the gate areas of {pins} input pins scaled")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder for the run-time LEF")
    parser.add_argument("lef", help="the kit's SRAM LEF")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    target = os.path.join(args.folder, os.path.basename(args.lef))
    script = os.path.abspath(__file__)
    if os.path.exists(target) and os.path.getmtime(target) >= max(os.path.getmtime(args.lef), os.path.getmtime(script)):
        return
    convert(args.lef, target)


if __name__ == "__main__":
    main()
