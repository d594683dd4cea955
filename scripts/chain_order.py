#!/usr/bin/env python3
# Scan chain order of the lane netlist

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim as scan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the order of the lane's scan chains from its netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    # Read the netlist and the cells' pin directions
    if not os.path.isfile(options.netlist):
        print(f"chain_order: {options.netlist} is missing")
        print("CHAIN_ORDER FAIL")
        return 1
    if not os.environ.get("PDK_ROOT"):
        print("chain_order: PDK_ROOT is not set")
        print("CHAIN_ORDER FAIL")
        return 1
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    directions = scan.cell_directions([kit] + [os.path.join(scan.ROOT, path) for path in scan.SRAM_MODELS])
    modules = scan.Reader(options.netlist).modules()
    if "mci_lane" not in modules:
        print(f"chain_order: {options.netlist} holds no module mci_lane")
        print("CHAIN_ORDER FAIL")
        return 1
    netlist = scan.Netlist(modules["mci_lane"], directions)

    # Trace each chain from its scan input and write it in the top's format
    try:
        traced, _ = scan.trace(netlist, scan.CHAINS["lane"])
    except scan.Failure as failure:
        print(f"chain_order: {failure}")
        print("CHAIN_ORDER FAIL")
        return 1
    with open(options.output, "w") as handle:
        for chain in traced:
            handle.write(f"chain {chain['index']} {chain['start']}\n")
            for flop in chain["flops"]:
                handle.write(f"  {flop}\n")
            handle.write(f"  {chain['end']}\n")
            inverting = ", inverting" if chain["invert"] else ""
            print(f"chain_order: chain {chain['index']} {chain['start']} -> {chain['end']}, "
                  f"{len(chain['flops'])} flops{inverting}")
    print(f"chain_order: wrote {options.output}")
    print("CHAIN_ORDER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
