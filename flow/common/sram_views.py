#!/usr/bin/env python3
"""Run-time SRAM Liberty views"""

import argparse
import os
import re
import sys

# The IHP SG13G2 SRAM views give max_capacitance in farads (6.4e-14) in a
# library whose unit is the picofarad, which stops the resizer (RSZ-0169).
LIMIT = re.compile(r'(max_capacitance\s*:\s*"?)([0-9.eE+-]+)("?\s*;)')


def convert(source, target):
    with open(source) as text:
        lines = text.readlines()
    unit = None
    fixed = 0
    for index, line in enumerate(lines):
        found = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", line)
        if found:
            unit = found.group(1).lower()
        found = LIMIT.search(line)
        if found and float(found.group(2)) < 1e-9:
            if unit != "pf":
                sys.exit(f"sram_views: {source} has capacitive_load_unit {unit}, expected pf")
            value = float(found.group(2)) * 1e12
            lines[index] = line[: found.start(2)] + f"{value:g}" + line[found.end(2) :]
            fixed += 1
    if unit is None:
        sys.exit(f"sram_views: {source} has no capacitive_load_unit")
    temporary = target + ".part"
    with open(temporary, "w") as text:
        text.writelines(lines)
    os.replace(temporary, target)
    print(f"sram_views: {os.path.basename(target)} with {fixed} load limits converted")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder for the converted views")
    parser.add_argument("views", nargs="+", help="Liberty views to convert")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    for source in args.views:
        target = os.path.join(args.folder, os.path.basename(source))
        if os.path.exists(target) and os.path.getmtime(target) >= os.path.getmtime(source):
            continue
        convert(source, target)


if __name__ == "__main__":
    main()
