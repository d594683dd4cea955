#!/usr/bin/env python3
"""Floorplan and scan target check"""

import argparse
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    odb = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE_RESULTS = "build/flow_lane/results/ihp-sg13g2/mci_lane/base"
UTILIZATION = (0.50, 0.56)
CHAIN_SPREAD = 0.10
BANKS = ("pe", "po", "ne", "no")
WEST_GROUPS = ("fwd_in", "ret_out", "pix_data", "pix_valid", "pix_sol", "pix_eol", "scan_in", "scan_out",
               "scan_en", "test_mode", "clk", "rst_n", "lane_id")
EAST_GROUPS = ("fwd_out", "ret_in")
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


class Failed(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, figure):
        status = "PASS" if ok else "FAIL"
        print(f"{status}  {name}: {figure}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    if not os.path.isfile(path):
        raise Failed(f"flow settings {path} not found")
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def setting(settings, name):
    if name not in settings or not settings[name]:
        raise Failed(f"flow settings have no {name}")
    return settings[name]


def load(path):
    if not os.path.isfile(path):
        raise Failed(f"database {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failed(f"database {path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(boxes):
    """Area of the union of (x1, y1, x2, y2) boxes."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def bank_macros(block):
    banks = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        found = re.search(r"(?:^|\W)u_bank_(pe|po|ne|no)\W", inst.getName())
        if not found:
            raise Failed(f"macro {inst.getName()} is not a lane bank")
        banks[found.group(1)] = inst
    if sorted(banks) != sorted(BANKS):
        raise Failed(f"found banks {sorted(banks)}, expected {list(BANKS)}")
    return banks


def halo_box(inst):
    box = inst.getBBox()
    halo = inst.getHalo()
    if halo is None:
        return (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax())


def check_utilization(report, block):
    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    kept_out = []
    for inst in bank_macros(block).values():
        x1, y1, x2, y2 = halo_box(inst)
        kept_out.append((max(x1, core_box[0]), max(y1, core_box[1]), min(x2, core_box[2]), min(y2, core_box[3])))
    free = box_area([core_box]) - box_area(kept_out)
    cells = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        cells += 1
        cell_area += master.getWidth() * master.getHeight()
    if free <= 0:
        raise Failed("the banks and their halos cover the whole core")
    dbu = block.getDbUnitsPerMicron()
    utilization = cell_area / free
    report.check("lane utilization at the floorplan", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"{utilization:.3f} ({cell_area / dbu ** 2:.0f} um2 of {cells} cells over {free / dbu ** 2:.0f} um2, "
                 f"target {UTILIZATION[0]:.2f} to {UTILIZATION[1]:.2f})")


def pin_side(inst, name):
    pin = inst.findITerm(name)
    if pin is None:
        raise Failed(f"{inst.getName()} has no pin {name}")
    box = pin.getBBox()
    middle = (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2
    return "down" if (box.yMin() + box.yMax()) / 2 < middle else "up"


def check_banks(report, block, halo_um):
    banks = bank_macros(block)
    core = block.getCoreArea()
    middle_x = (core.xMin() + core.xMax()) / 2
    middle_y = (core.yMin() + core.yMax()) / 2
    expected = {"pe": ("west", "upper", "R0", "down"), "po": ("west", "lower", "MX", "up"),
                "ne": ("east", "upper", "R0", "down"), "no": ("east", "lower", "MX", "up")}
    for bank, (side, level, orient, facing) in expected.items():
        inst = banks[bank]
        box = inst.getBBox()
        found_side = "west" if (box.xMin() + box.xMax()) / 2 < middle_x else "east"
        found_level = "upper" if (box.yMin() + box.yMax()) / 2 > middle_y else "lower"
        found_orient = inst.getOrient()
        found_facing = pin_side(inst, "A_CLK")
        ok = (found_side, found_level, found_orient, found_facing) == (side, level, orient, facing)
        report.check(f"u_bank_{bank} place and orientation", ok,
                     f"{found_side} {found_level} {found_orient} pins {found_facing} "
                     f"(expected {side} {level} {orient} pins {facing})")

        # Flush with the core on its outer sides
        edges = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(),
                 "upper": core.yMax() - box.yMax(), "lower": box.yMin() - core.yMin()}
        gaps = (edges[side], edges[level])
        report.check(f"u_bank_{bank} flush with the core", gaps == (0, 0),
                     f"{microns(block, gaps[0]):.2f} um to the {side} edge, {microns(block, gaps[1]):.2f} um to the "
                     f"{'north' if level == 'upper' else 'south'} edge")

        # Keep-out around the bank
        halo = inst.getHalo()
        sides = [] if halo is None else [microns(block, value) for value in
                                          (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
        report.check(f"u_bank_{bank} halo", bool(sides) and min(sides) >= halo_um,
                     "none" if not sides else f"{min(sides):.1f} um (at least {halo_um:.1f})")

    # Bit i of an even bank straight above bit i of its odd bank
    for upper, lower in (("pe", "po"), ("ne", "no")):
        offsets = []
        for bit in range(64):
            name = f"A_DOUT[{bit}]"
            top = banks[upper].findITerm(name).getBBox()
            bottom = banks[lower].findITerm(name).getBBox()
            offsets.append(abs(top.xMin() - bottom.xMin()))
        report.check(f"u_bank_{upper} bits above u_bank_{lower}", max(offsets) == 0,
                     f"largest offset {microns(block, max(offsets)):.3f} um over 64 A_DOUT bits")

    # No row under a bank or its halo
    overlaps = 0
    for row in block.getRows():
        r = row.getBBox()
        for inst in banks.values():
            x1, y1, x2, y2 = halo_box(inst)
            if r.xMin() < x2 and r.xMax() > x1 and r.yMin() < y2 and r.yMax() > y1:
                overlaps += 1
    report.check("rows clear of banks and halos", overlaps == 0, f"{overlaps} overlapping rows")
    return banks


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_pins(report, block, banks):
    die = block.getDieArea()
    tech = block.getTech()
    max_layer = None
    sides = {"west": [], "east": [], "north": [], "south": [], "inside": []}
    level = {}
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        pins = port.getBPins()
        if len(pins) == 0:
            raise Failed(f"port {port.getName()} has no pin")
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                number = layer.getRoutingLevel()
                if max_layer is None or number > max_layer.getRoutingLevel():
                    max_layer = layer
                if box.xMin() <= die.xMin():
                    side = "west"
                elif box.xMax() >= die.xMax():
                    side = "east"
                elif box.yMax() >= die.yMax():
                    side = "north"
                elif box.yMin() <= die.yMin():
                    side = "south"
                else:
                    side = "inside"
                sides[side].append(port.getName())
                level[port.getName()] = (box.yMin() + box.yMax()) // 2

    report.check("no pins on the north and south edges", not sides["north"] and not sides["south"],
                 f"{len(sides['north'])} north, {len(sides['south'])} south, {len(sides['inside'])} off the edge")
    west_wrong = sorted({name for name in sides["west"] if group_of(name) not in WEST_GROUPS})
    east_wrong = sorted({name for name in sides["east"] if group_of(name) not in EAST_GROUPS})
    report.check("west edge pins", not west_wrong and not sides["inside"],
                 f"{len(sides['west'])} pins, {len(west_wrong)} of another group {west_wrong[:3]}")
    report.check("east edge pins", not east_wrong,
                 f"{len(sides['east'])} pins, {len(east_wrong)} of another group {east_wrong[:3]}")

    # Band height, between the lower and upper banks
    band_bottom = max(banks[bank].getBBox().yMax() for bank in ("po", "no"))
    band_top = min(banks[bank].getBBox().yMin() for bank in ("pe", "ne"))
    outside = [name for name in level if not band_bottom <= level[name] <= band_top]
    report.check("pins at band height", not outside,
                 f"{len(outside)} pins outside {microns(block, band_bottom):.1f} to {microns(block, band_top):.1f} um")

    # Link and status bits level across the lane
    mismatched = 0
    pairs = 0
    for east_bus, west_bus in (("fwd_out", "fwd_in"), ("ret_in", "ret_out")):
        for name in [name for name in level if group_of(name) == east_bus]:
            partner = west_bus + name[len(east_bus):]
            pairs += 1
            if partner not in level or level[partner] != level[name]:
                mismatched += 1
    report.check("east pins level with their west partners", pairs > 0 and mismatched == 0,
                 f"{pairs - mismatched} of {pairs} bits level")
    return max_layer


def check_layers(report, block, settings, pin_layer):
    top_signal = setting(settings, "MAX_ROUTING_LAYER")
    report.check("MAX_ROUTING_LAYER", top_signal == "Metal5", f"{top_signal} (expected Metal5)")
    report.check("signal pins at or below Metal5", pin_layer is not None and pin_layer.getRoutingLevel() <=
                 block.getTech().findLayer("Metal5").getRoutingLevel(),
                 "no signal pin" if pin_layer is None else f"highest on {pin_layer.getName()}")
    for net_name in ("VDD", "VSS"):
        port = block.findBTerm(net_name)
        layers = set()
        if port is not None:
            for pin in port.getBPins():
                layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        report.check(f"{net_name} pins on TopMetal1", layers == {"TopMetal1"},
                     f"{sorted(layers) if layers else 'no supply pin'}")


def scan_sinks(net, end):
    """Scan flops whose SCD the net reaches, through repair buffers, and whether it reaches the end port."""
    flops = []
    reaches_end = False
    pending = [net]
    while pending:
        net = pending.pop()
        if any(port.getName() == end.getName() for port in net.getBTerms()):
            reaches_end = True
        for pin in net.getITerms():
            if pin.isOutputSignal():
                continue
            inst = pin.getInst()
            if pin.getMTerm().getName() == "SCD":
                flops.append(inst)
            elif re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                output = [other for other in inst.getITerms() if other.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    pending.append(output[0].getNet())
    return flops, reaches_end


def check_scan(report, block, chains):
    scan_flops = set()
    plain = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.findITerm("SCD") is not None:
            scan_flops.add(inst.getName())
        elif master.isSequential() and not master.isBlock() and not master.getName().startswith("sg13g2_slgcp"):
            plain += 1
    report.check("every flop a scan flop", plain == 0 and len(scan_flops) > 0,
                 f"{len(scan_flops)} scan flops, {plain} other sequential cells")

    lengths = []
    seen = set()
    broken = []
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if port is None or end is None:
            raise Failed(f"no port scan_in[{chain}] or scan_out[{chain}]")
        net = port.getNet()
        length = 0
        while net is not None:
            sinks, reaches_end = scan_sinks(net, end)
            following = [flop for flop in sinks if flop.getName() not in seen]
            if reaches_end and not following:
                break
            if len(following) != 1:
                broken.append(f"chain {chain} breaks after {length} flops")
                break
            flop = following[0]
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("Q").getNet()
        lengths.append(length)
        print(f"      chain {chain}: {length} flops", flush=True)
    report.check(f"{chains} scan chains stitched", not broken, "; ".join(broken) if broken else
                 f"{sum(lengths)} flops in chains")
    unchained = len(scan_flops - seen)
    report.check("every scan flop on a chain", unchained == 0, f"{unchained} left out")
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report.check("chain lengths within 10%", spread <= CHAIN_SPREAD,
                 f"{min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%")


def lane_checks(report, args):
    settings = read_settings(args.settings or os.path.join(ROOT, "flow/lane/config.mk"))
    results = args.results or os.path.join(ROOT, LANE_RESULTS)
    halo = float(setting(settings, "MACRO_PLACE_HALO").split()[0])
    chains = int(setting(settings, "SCAN_CHAINS"))

    print(f"floorplan: {os.path.join(results, '2_floorplan.odb')}", flush=True)
    check_utilization(report, load(os.path.join(results, "2_floorplan.odb")))

    print(f"placement: {os.path.join(results, '3_place.odb')}", flush=True)
    placed = load(os.path.join(results, "3_place.odb"))
    banks = check_banks(report, placed, halo)
    pin_layer = check_pins(report, placed, banks)
    check_layers(report, placed, settings, pin_layer)
    check_scan(report, placed, chains)


LEVELS = {"lane": lane_checks}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS), help="design level to check")
    parser.add_argument("--results", help="ORFS results folder of the level (default: its build folder)")
    parser.add_argument("--settings", help="flow settings of the level (default: its config.mk)")
    args = parser.parse_args()

    report = Report()
    try:
        LEVELS[args.level](report, args)
    except Failed as error:
        print(f"FAIL  {error}", flush=True)
        report.failed += 1
    print(f"{report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("check_floorplan: openroad is not installed")
        os.execv(openroad, [openroad, "-no_splash", "-python", os.path.abspath(__file__)] + sys.argv[1:])
    # OpenROAD's Python returns 1 on any exception, so leave with the status directly
    try:
        status = main()
    except SystemExit as stop:
        status = stop.code if isinstance(stop.code, int) else 1
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
