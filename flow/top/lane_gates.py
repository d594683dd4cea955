#!/usr/bin/env python3
"""Cells on the lane's input nets, for the top's antenna ECO.

Reads the lane's final DEF and the standard-cell LEF, and writes one line
for each cell that an input port of the lane drives directly:

    port <tab> instance <tab> x0 <tab> y0 <tab> x1 <tab> y1

with the cell's outline in micrometres, in the lane's own coordinates. The
antenna ECO finds the lane input behind a marked gate inside a lane by the
cell that holds the marker.
"""

import re
import sys


def fail(message):
    print(f"lane_gates: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not sizes:
        fail(f"no cell sizes in {lef_path}")
    return sizes


def read_def(def_path):
    dbu = None
    components = {}
    inputs = set()
    port_nets = {}
    section = None
    statement = ""
    with open(def_path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if dbu is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    dbu = int(match.group(1))
            if re.match(r"^(COMPONENTS|PINS|NETS) ", stripped):
                section = stripped.split()[0]
                statement = ""
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)),
                                                  int(match.group(4)), match.group(5))
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET (\S+) .*?\+ DIRECTION INPUT", text)
                if match:
                    inputs.add(match.group(2))
            elif section == "NETS":
                match = re.match(r"\s*- (\S+) (.*)", text)
                if not match:
                    continue
                net = match.group(1)
                connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split(" + ")[0])
                if any(inst == "PIN" for inst, _ in connections):
                    port_nets[net] = [inst for inst, _ in connections if inst != "PIN"]
    if dbu is None:
        fail(f"no UNITS DISTANCE MICRONS in {def_path}")
    if not components or not inputs or not port_nets:
        fail(f"{def_path} gave {len(components)} components, {len(inputs)} input pins, {len(port_nets)} port nets")
    return dbu, components, inputs, port_nets


def main():
    if len(sys.argv) != 4:
        fail("usage: lane_gates.py LANE_DEF STDCELL_LEF OUT_TSV")
    def_path, lef_path, out_path = sys.argv[1:]
    sizes = read_sizes(lef_path)
    dbu, components, inputs, port_nets = read_def(def_path)
    lines = []
    for net in sorted(inputs):
        for inst in port_nets.get(net, []):
            if inst not in components:
                fail(f"{inst} on {net} is not a placed component")
            master, x, y, orient = components[inst]
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = x / dbu, y / dbu
            lines.append(f"{net}\t{inst}\t{x0:.3f}\t{y0:.3f}\t{x0 + width:.3f}\t{y0 + height:.3f}\n")
    if not lines:
        fail("no cell on any input net")
    with open(out_path, "w") as out:
        out.writelines(lines)
    print(f"lane_gates: {len(lines)} cells on {len(inputs)} input nets written to {out_path}")


if __name__ == "__main__":
    main()
