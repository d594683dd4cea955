#!/usr/bin/env python3
"""Check that each lane input's diode joins its gate below Metal3"""

import argparse
import re
import sys

ROUTING_ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
DIODE = "sg13g2_antennanp"


def fail(message):
    print(f"diode_joins: {message}")
    print("DIODE_JOINS FAIL")
    sys.exit(1)


BLOCKS = ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING", "ARRAY")


def read_lef(paths):
    layers, vias, macros = {}, {}, {}
    for path in paths:
        block = None
        name = None
        pin = None
        layer = None
        with open(path) as text:
            lines = [line.split("#", 1)[0].replace(";", " ").split() for line in text]
        for words in lines:
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key in ("LAYER", "VIA", "MACRO") and len(words) >= 2:
                    block, name = key, words[1]
                    if key == "LAYER":
                        layers[name] = {"type": None, "width": 0.0}
                    elif key == "VIA":
                        vias[name] = []
                    else:
                        macros[name] = {"size": (0.0, 0.0), "pins": {}}
                elif key in BLOCKS:
                    block, name = "skip", words[1] if len(words) >= 2 and key not in ("PROPERTYDEFINITIONS", "UNITS", "SPACING") else key
                continue
            if key == "END" and len(words) >= 2 and words[1] == name:
                block = None
                continue
            if block == "LAYER":
                if key == "TYPE":
                    layers[name]["type"] = words[1]
                elif key == "WIDTH":
                    layers[name]["width"] = float(words[1])
            elif block == "VIA":
                if key == "LAYER" and words[1] not in vias[name]:
                    vias[name].append(words[1])
            elif block == "MACRO":
                if key == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif key == "END" and pin and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif key == "LAYER" and pin:
                    layer = words[1]
                elif key == "RECT" and pin:
                    values = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
                    macros[name]["pins"][pin].append((layer, values[:4]))
    if not layers or not macros:
        fail("the LEF files hold no layers or no cells")
    return layers, vias, macros


def transform(rect, location, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("N", "R0"):
        box = (x0, y0, x1, y1)
    elif orient in ("FS", "MX"):
        box = (x0, height - y1, x1, height - y0)
    elif orient in ("FN", "MY"):
        box = (width - x1, y0, width - x0, y1)
    elif orient in ("S", "R180"):
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        fail(f"orientation {orient} is not handled")
    return (box[0] + location[0], box[1] + location[1], box[2] + location[0], box[3] + location[1])


def def_statements(path):
    """Yield (section, words) for each statement of the VIAS, COMPONENTS, PINS and NETS sections."""
    section = None
    words = []
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] in ("VIAS", "COMPONENTS", "PINS", "NETS") and len(fields) >= 2:
                    section = fields[0]
                elif fields[0] == "UNITS":
                    yield "UNITS", fields
                continue
            if fields[0] == "END" and len(fields) >= 2 and fields[1] == section and not words:
                section = None
                continue
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    yield section, words
                    words = []
                else:
                    words.append(word)


def read_def(path):
    dbu = None
    def_vias = {}
    components = {}
    pins = {}
    nets = {}
    for section, words in def_statements(path):
        if section == "UNITS":
            dbu = float(words[3])
            continue
        if not words or words[0] != "-":
            continue
        if section == "VIAS":
            layers = []
            for index, word in enumerate(words):
                if word == "+" and index + 1 < len(words):
                    if words[index + 1] == "LAYERS":
                        layers = [words[index + 2], words[index + 4]]
                    elif words[index + 1] == "RECT" and words[index + 2] not in layers:
                        layers.append(words[index + 2])
            def_vias[words[1]] = layers
        elif section == "COMPONENTS":
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if found:
                components[words[1]] = (words[2], (int(found.group(1)), int(found.group(2))), found.group(3))
        elif section == "PINS":
            text = " ".join(words)
            net = re.search(r"\+ NET (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            pins[words[1]] = (net.group(1) if net else words[1], direction.group(1) if direction else "",
                              use.group(1) if use else "SIGNAL")
        elif section == "NETS":
            nets[words[1]] = parse_net(words)
    if dbu is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not nets:
        fail(f"{path} has no nets")
    return dbu, def_vias, components, pins, nets


def parse_net(words):
    """Connections and routed shapes of one net statement."""
    terms = []
    wires = []
    index = 2
    while index < len(words) and words[index] == "(":
        terms.append((words[index + 1], words[index + 2]))
        index += 4
    layer = None
    last = None
    routing = False
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            routing = True
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "+":
            routing = routing and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 1
            continue
        if not routing:
            index += 1
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                wires.append(("wire", layer, last, (x, y)))
            last = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            end = words.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:end])
            wires.append(("rect", layer, (last[0] + dx0, last[1] + dy0), (last[0] + dx1, last[1] + dy1)))
            index = end + 1
            continue
        if last is not None and not word.startswith("("):
            wires.append(("via", word, last, last))
        index += 1
    return terms, wires


class Groups:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def low_groups(net, low_layers, layers, vias, def_vias, macros, components, dbu):
    """Join the net's shapes on the given layers and the vias between them."""
    terms, wires = net
    shapes = []
    for component, pin in terms:
        if component == "PIN":
            continue
        master, location, orient = components[component]
        cell = macros.get(master)
        if cell is None or pin not in cell["pins"]:
            fail(f"no LEF pin {master}/{pin}")
        size = (cell["size"][0] * dbu, cell["size"][1] * dbu)
        for layer, rect in cell["pins"][pin]:
            if layer in low_layers:
                box = transform([value * dbu for value in rect], location, orient, size)
                shapes.append(((component, pin), layer, box))
    for number, (kind, name, start, end) in enumerate(wires):
        if kind == "via":
            stack = def_vias.get(name) or vias.get(name)
            if not stack:
                fail(f"via {name} is defined in neither the DEF nor the LEF")
            metals = [layer for layer in stack if layers.get(layer, {}).get("type") == "ROUTING"]
            point = (start[0], start[1], start[0], start[1])
            if all(layer in low_layers for layer in metals):
                for layer in metals:
                    shapes.append((("via", number), layer, point))
            continue
        if name not in low_layers:
            continue
        if kind == "rect":
            box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
        else:
            half = layers[name]["width"] * dbu / 2
            box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        shapes.append((("wire", number), name, box))

    groups = Groups()
    for index, (item, layer, box) in enumerate(shapes):
        groups.find(item)
        for other, other_layer, other_box in shapes[:index]:
            if layer == other_layer and touches(box, other_box):
                groups.join(item, other)
    return groups


def join_layer(net, gates, diodes, layers, vias, def_vias, macros, components, dbu):
    """Lowest metal through which every gate of the net reaches a diode, or None."""
    for top in range(1, len(ROUTING_ORDER)):
        low = ROUTING_ORDER[:top + 1]
        groups = low_groups(net, low, layers, vias, def_vias, macros, components, dbu)
        diode_groups = {groups.find(diode) for diode in diodes}
        if all(groups.find(gate) in diode_groups for gate in gates):
            return ROUTING_ORDER[top]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the lane")
    parser.add_argument("lef", nargs="+", help="technology and cell LEF files")
    parser.add_argument("--highest", default="Metal3", choices=ROUTING_ORDER[1:],
                        help="highest metal through which a diode may join its gate (the pins' layer)")
    args = parser.parse_args()

    try:
        layers, vias, macros = read_lef(args.lef)
        dbu, def_vias, components, pins, nets = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the inputs: {error}")

    limit = ROUTING_ORDER.index(args.highest)
    checked = 0
    levels = {}
    problems = []
    for name, (net_name, direction, use) in sorted(pins.items()):
        if direction != "INPUT" or use in ("CLOCK", "POWER", "GROUND") or name == "clk":
            continue
        if net_name not in nets:
            continue
        terms, _ = nets[net_name]
        diodes = [(component, pin) for component, pin in terms
                  if component != "PIN" and components[component][0] == DIODE]
        gates = [(component, pin) for component, pin in terms
                 if component != "PIN" and components[component][0] != DIODE]
        if not gates:
            continue
        checked += 1
        if not diodes:
            problems.append(f"{name}: no diode on net {net_name}")
            continue
        layer = join_layer(nets[net_name], gates, diodes, layers, vias, def_vias, macros, components, dbu)
        levels[layer] = levels.get(layer, 0) + 1
        if layer is None or ROUTING_ORDER.index(layer) > limit:
            gate_names = ", ".join(f"{component}/{pin}" for component, pin in gates)
            problems.append(f"{name}: {gate_names} joined to the diode only through {layer or 'no shape'}")

    if checked == 0:
        fail("no input with a gate found in the DEF")
    for problem in problems[:40]:
        print(f"diode_joins: {problem}")
    if len(problems) > 40:
        print(f"diode_joins: ... and {len(problems) - 40} more")
    for layer in ROUTING_ORDER[1:]:
        if layer in levels:
            print(f"diode_joins: {levels[layer]} inputs join their diode through {layer} at most")
    print(f"diode_joins: {checked} inputs checked, {len(problems)} without a diode joined through {args.highest} or below")
    if problems:
        print("DIODE_JOINS FAIL")
        sys.exit(1)
    print("DIODE_JOINS PASS")


if __name__ == "__main__":
    main()
