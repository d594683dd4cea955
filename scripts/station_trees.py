"""Where each bus station's gated clock tree stands, against its registers

Reads a placed or routed top database and, for each station's clock gate,
walks its tree from GCLK to the registers. It prints the distance from the
gate's GCLK pin to the centre of its registers' clock pins, the number of
tree buffers, and the farthest any tree buffer stands from the centre of
its own loads. Distances are straight-line, in um.

Run: openroad -python scripts/station_trees.py DB [--max-distance UM]
It exits with 1 if a station has no gate, no registers, or (with
--max-distance) a buffer or gate farther than the limit from its loads.
"""

import argparse
import math
import re
import sys

import odb


def centre(iterm, dbu):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def walk(gate, dbu):
    """Tree buffers with the centre of their loads, and the register clock pins"""
    buffers = []
    registers = []
    frontier = [gate.findITerm("GCLK").getNet()]
    while frontier:
        following = []
        for net in frontier:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().isSequential():
                    registers.append(iterm)
                    continue
                output = inst.findITerm("X")
                if output is None or output.getNet() is None:
                    raise SystemExit(f"station_trees: {inst.getName()} on the tree of {gate.getName()} "
                                     "is neither a buffer nor a register")
                loads = [centre(load, dbu) for load in output.getNet().getITerms() if load.isInputSignal()]
                if not loads:
                    raise SystemExit(f"station_trees: {inst.getName()} drives nothing")
                buffers.append((inst.getName(), centre(iterm, dbu), mean(loads)))
                following.append(output.getNet())
        frontier = following
    return buffers, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("db", help="top database")
    parser.add_argument("--max-distance", type=float, help="fail above this distance (um)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    failed = False
    gates = {}
    for inst in block.getInsts():
        found = re.match(r"(u_swb(\d)_station)\.u_gate", inst.getName())
        if found and inst.findITerm("GCLK") is not None:
            gates[int(found.group(2))] = (found.group(1), inst)
    for index in range(4):
        if index not in gates:
            print(f"station_trees: no clock gate for u_swb{index}_station")
            failed = True
            continue
        stage, gate = gates[index]
        buffers, registers = walk(gate, dbu)
        names = {iterm.getInst().getName() for iterm in registers}
        if not registers or any(not name.startswith(f"{stage}.data_out") for name in names):
            print(f"station_trees: {stage} has {len(registers)} registers on its tree, "
                  f"{len([n for n in names if not n.startswith(stage)])} of another stage")
            failed = True
            continue
        gate_pin = centre(gate.findITerm("GCLK"), dbu)
        register_centre = mean([centre(iterm, dbu) for iterm in registers])
        gate_distance = math.dist(gate_pin, register_centre)
        farthest = max(((math.dist(at, loads), name) for name, at, loads in buffers), default=(0.0, "none"))
        print(f"station_trees: {stage}: gate to its {len(registers)} registers' centre {gate_distance:.1f} um, "
              f"{len(buffers)} tree buffers, farthest from its loads {farthest[0]:.1f} um ({farthest[1]})")
        if args.max_distance is not None and max(gate_distance, farthest[0]) > args.max_distance:
            failed = True
    print("STATION_TREES FAIL" if failed else "STATION_TREES PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
