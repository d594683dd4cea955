#!/usr/bin/env python3
"""Antenna data of each lane pin, written into the lane's abstract"""

import argparse
import os
import sys

import odb


def fail(message):
    print(f"antenna_lef: {message}", file=sys.stderr)
    sys.exit(1)


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def net_antenna(net, dbu):
    """Gate and diffusion areas that the net reaches, and its metal and cut areas by layer."""
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diff += largest(mterm.getDiffArea())
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += largest(mterm.getDefaultAntennaModel().getGateArea())

    metal = {}
    cut = {}
    square = float(dbu) * dbu
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                metal[layer] = metal.get(layer, 0.0) + box.getDX() * box.getDY() / square

    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if not shape.isVia():
                    layer = shape.getTechLayer().getName()
                    metal[layer] = metal.get(layer, 0.0) + shape.getDX() * shape.getDY() / square
                    continue
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "CUT":
                        cut[layer.getName()] = cut.get(layer.getName(), 0.0) + box.getDX() * box.getDY() / square
    return gate, diff, metal, cut


def antenna_lines(gate, diff, metal, cut, order):
    lines = []
    for layer in sorted(metal, key=order.get):
        lines.append(f"    ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;\n")
    for layer in sorted(cut, key=order.get):
        lines.append(f"    ANTENNAPARTIALCUTAREA {cut[layer]:.4f} LAYER {layer} ;\n")
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;\n")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="routed lane database")
    parser.add_argument("lef", help="abstract written by write_abstract_lef, rewritten in place")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if not os.path.isfile(args.odb) or odb.read_db(db, args.odb) is None:
        fail(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    order = {layer.getName(): index for index, layer in enumerate(db.getTech().getLayers())}

    with open(args.lef) as text:
        lines = text.readlines()
    output = []
    pin = None
    written = False
    pins = 0
    for line in lines:
        words = line.split()
        if pin is None and len(words) == 2 and words[0] == "PIN":
            pin = words[1]
            written = False
            bterm = block.findBTerm(pin)
            if bterm is None:
                fail(f"pin {pin} of {args.lef} is not a port of {args.odb}")
        elif pin is not None and words[:1] == ["PORT"] and not written:
            written = True
            net = bterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                antenna = antenna_lines(*net_antenna(net, dbu), order)
                if not antenna:
                    fail(f"pin {pin} has no antenna data")
                output.extend(antenna)
                pins += 1
        elif pin is not None and words[:1] and words[0].startswith("ANTENNA"):
            fail(f"pin {pin} of {args.lef} has antenna data already")
        elif pin is not None and words == ["END", pin]:
            pin = None
        output.append(line)
    if pins == 0:
        fail(f"no signal pin found in {args.lef}")
    temporary = args.lef + ".part"
    with open(temporary, "w") as text:
        text.writelines(output)
    os.replace(temporary, args.lef)
    print(f"antenna_lef: antenna data of {pins} signal pins written to {args.lef}")


if __name__ == "__main__":
    main()
