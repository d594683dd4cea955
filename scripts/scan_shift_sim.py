#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = {
    "lane": "build/flow_lane/results/ihp-sg13g2/mci_lane/base",
    "top": "build/flow_top/results/ihp-sg13g2/mci_top/base",
}
CHAINS = {"lane": 4, "top": 16}
SRAM_MODELS = ("tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v")
BENCH = "tests/scan/scan_shift_tb.sv"
PATTERN = 48
TOLERANCE = 0.10


class Failure(Exception):
    pass


def say(text):
    print(f"scan_shift_sim: {text}", flush=True)


def run(command, log, timeout):
    say(f"running {os.path.basename(command[0])}, log {os.path.relpath(log, ROOT)}")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    say(f"{os.path.basename(command[0])} finished in {time.time() - start:.0f} s with status {result.returncode}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        for line in tail:
            print(f"    {line}")
        raise Failure(f"{os.path.basename(command[0])} exited with status {result.returncode}, see {log}")


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return path


# Database to netlist

def default_database(level):
    folder = os.path.join(ROOT, RESULTS[level])
    for stage in ("6_final.odb", "3_place.odb"):
        if os.path.isfile(os.path.join(folder, stage)):
            return os.path.join(folder, stage)
    raise Failure(f"no 6_final.odb or 3_place.odb in {folder}")


def write_netlist(database, build, name, timeout):
    need_file(database)
    copy = os.path.join(build, f"{name}.odb")
    shutil.copyfile(database, copy)
    netlist = os.path.join(build, f"{name}.v")
    script = os.path.join(build, f"{name}_write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {copy}\nwrite_verilog {netlist}\nexit\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    say(f"writing the netlist of {database}")
    run(["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit", script],
        os.path.join(build, f"{name}_write.log"), timeout)
    return need_file(netlist)


# Structural Verilog reader

TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.nets = set()


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif constant is not None:
            tokens.append(("const", constant))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0

    def error(self, text):
        value = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        raise Failure(f"{self.path}: {text} at token {self.position} ('{value}')")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            self.error(f"expected {value or kind}")
        self.position += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek() == ("id", "module"):
                module = self.module()
                found[module.name] = module
            else:
                self.error("expected module")
        return found

    def module(self):
        self.take("id", "module")
        module = Module(self.take("id"))
        if self.peek() == ("mark", "("):
            self.take()
            while self.peek() != ("mark", ")"):
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                else:
                    module.ports.append(self.take("id"))
                if self.peek() == ("mark", ","):
                    self.take()
            self.take("mark", ")")
        self.take("mark", ";")
        while self.peek() != ("id", "endmodule"):
            word = self.peek()[1]
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] == "id":
                self.instance(module)
            else:
                self.error("expected a declaration, assign or instance")
        self.take("id", "endmodule")
        return module

    def range(self):
        self.take("mark", "[")
        msb = int(self.take("num"))
        self.take("mark", ":")
        lsb = int(self.take("num"))
        self.take("mark", "]")
        return msb, lsb

    def declaration(self, module, ansi=False):
        kind = self.take("id")
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bits = self.range() if self.peek() == ("mark", "[") else None
        while True:
            name = self.take("id")
            module.nets.add(name)
            if bits:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.ports.append(name)
            if ansi or self.peek() != ("mark", ","):
                break
            self.take()
        if not ansi:
            self.take("mark", ";")

    def reference(self, module):
        if self.peek() == ("mark", "{"):
            self.take()
            bits = []
            while True:
                bits.extend(self.reference(module))
                if self.peek() == ("mark", ","):
                    self.take()
                    continue
                self.take("mark", "}")
                return bits
        if self.peek()[0] == "const":
            value = self.take()
            width, digits = value.split("'")
            base = digits[0].lower()
            if base != "b":
                self.error("only binary constants are read")
            body = digits[1:].replace("_", "")
            return [f"'{bit}" for bit in body.rjust(int(width), body[0] if body[0] in "xz" else "0")]
        name = self.take("id")
        if self.peek() == ("mark", "["):
            self.take()
            msb = int(self.take("num"))
            if self.peek() == ("mark", ":"):
                self.take()
                lsb = int(self.take("num"))
                self.take("mark", "]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("mark", "]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def assign(self, module):
        self.take("id", "assign")
        left = self.reference(module)
        self.take("mark", "=")
        right = self.reference(module)
        self.take("mark", ";")
        if len(left) != len(right):
            self.error("assign of unequal widths")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        cell = self.take("id")
        if self.peek() == ("mark", "#"):
            self.error("parameterized instances are not read")
        name = self.take("id")
        self.take("mark", "(")
        pins = {}
        while self.peek() != ("mark", ")"):
            self.take("mark", ".")
            pin = self.take("id")
            self.take("mark", "(")
            pins[pin] = [] if self.peek() == ("mark", ")") else self.reference(module)
            self.take("mark", ")")
            if self.peek() == ("mark", ","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        module.instances.append((cell, name, pins))


KEYWORD = r"(?!(?:input|output|inout)\b)"
DECLARATION = (r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*"
               rf"((?:{KEYWORD}\w+\s*,\s*)*{KEYWORD}\w+)")


def rename_clashes(path, module, build):
    """Copy of a netlist whose instances no longer share a name with a net."""
    clashes = sorted({name for cell, name, pins in module.instances if name in module.nets})
    if not clashes:
        return path
    say(f"note: {len(clashes)} instances of {module.name} share a name with a net "
        f"({', '.join(clashes[:4])}), renamed with _cell in the simulation copy")
    text = open(path).read()
    for name in clashes:
        text, count = re.subn(rf"^(\s*\S+\s+){re.escape(name)}(\s*\()", rf"\g<1>{name}_cell\2", text, flags=re.M)
        if count != 1:
            raise Failure(f"instance {name} found {count} times in {path}")
    copy = os.path.join(build, os.path.basename(path).replace(".v", "_sim.v"))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def cell_directions(paths):
    directions = {}
    for path in paths:
        text = open(need_file(path)).read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
            pins = {}
            for kind, names in re.findall(DECLARATION, body):
                for pin in re.split(r"[\s,]+", names.strip()):
                    pins[pin] = kind
            directions[name] = pins
    return directions


# Chain tracing

def pin_bits(nets, pin):
    """Nets of a pin by bit name, from a connection written MSB first."""
    if len(nets) == 1:
        return {pin: nets[0]}
    return {f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets)}


def reference_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(lsb, msb - step, -step)]
    return [name]


class Netlist:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            a, b = find(left), find(right)
            if a != b:
                alias[a] = b
        self.find = find
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            known = directions.get(cell)
            if known is None:
                raise Failure(f"no model gives the pins of {cell} (instance {name})")
            bits = {}
            for pin in pins:
                if pin not in known:
                    raise Failure(f"{cell} has no pin {pin} in its model (instance {name})")
                for bit, net in pin_bits(pins[pin], pin).items():
                    net = find(net)
                    bits[bit] = net
                    if known[pin] == "output":
                        self.drivers.setdefault(net, []).append((name, bit))
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
            self.pins[name] = bits
        self.port_nets = {}
        for port in module.ports:
            for bit in reference_bits(module, port):
                self.port_nets[bit] = find(bit)
        self.output_ports = {}
        self.input_ports = {}
        for bit, net in self.port_nets.items():
            base = bit.split("[")[0]
            if module.directions.get(base) == "output":
                self.output_ports.setdefault(net, []).append(bit)
            else:
                self.input_ports[net] = bit

    def net(self, instance, pin):
        return self.pins[instance].get(pin)


BUFFERS = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
LATCHES = re.compile(r"^sg13g2_dl[lh]\w*$")


def is_scan_flop(cell, directions):
    return "SCD" in directions.get(cell, {}) and "SCE" in directions.get(cell, {})


def follow(netlist, start, parity, lane_inputs):
    """Scan elements reached from a net through buffers and inverters."""
    found = []
    frontier = [(start, parity)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.output_ports.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, parity))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SCD" and is_scan_flop(cell, netlist.directions):
                found.append(("flop", instance, parity))
            elif pin == "D" and LATCHES.match(cell):
                found.append(("latch", instance, parity))
            elif pin.startswith("scan_in") and cell in lane_inputs:
                found.append(("lane", (instance, pin), parity))
            elif pin == "A" and BUFFERS.match(cell):
                frontier.append((netlist.net(instance, "X"), parity))
            elif pin == "A" and INVERTERS.match(cell):
                frontier.append((netlist.net(instance, "Y"), parity ^ 1))
    return found


def source_port(netlist, net):
    """Port that drives a net through buffers, or None."""
    for _ in range(64):
        if net in netlist.input_ports:
            return netlist.input_ports[net]
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if not BUFFERS.match(netlist.cells[instance]):
            return None
        net = netlist.net(instance, "A")
    return None


def trace(netlist, chains, lane_chains=None):
    """Each chain as a dict of its elements, length and inversion."""
    lane_inputs = {"mci_lane"} if lane_chains else set()
    traced = []
    used = set()
    entered = set()
    for index in range(chains):
        port = f"scan_in[{index}]"
        if port not in netlist.port_nets:
            raise Failure(f"{netlist.module.name} has no port {port}")
        net = netlist.port_nets[port]
        parity = 0
        flops = []
        latches = []
        lanes = []
        end = None
        while end is None:
            found = follow(netlist, net, parity, lane_inputs)
            where = flops[-1] if flops else port
            if not found:
                raise Failure(f"chain {index} is broken after {where}: no scan element follows")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise Failure(f"chain {index} forks after {where} into {names}")
            kind, element, parity = found[0]
            if kind == "port":
                end = element
            elif kind == "flop":
                if element in used:
                    raise Failure(f"chain {index} meets {element} a second time")
                used.add(element)
                flops.append(element)
                pins = netlist.pins[element]
                outputs = [(pins[q], parity ^ (q == "Q_N")) for q in ("Q", "Q_N") if pins.get(q)]
                if len(outputs) != 1:
                    raise Failure(f"{element} drives {len(outputs)} outputs")
                net, parity = outputs[0]
            elif kind == "latch":
                latches.append(element)
                net = netlist.net(element, "Q")
            else:
                instance, pin = element
                lane_index = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
                if (instance, lane_index) in entered:
                    raise Failure(f"chain {index} enters {instance} chain {lane_index}, which another chain entered")
                entered.add((instance, lane_index))
                inner = lane_chains[lane_index]
                lanes.append((instance, lane_index, inner["length"]))
                parity ^= inner["invert"]
                out_pin = inner["end"]
                net = netlist.net(instance, out_pin)
                if net is None:
                    raise Failure(f"{instance} has no net on {out_pin}")
        traced.append({"index": index, "start": port, "end": end, "flops": flops, "latches": latches,
                       "lanes": lanes, "invert": parity,
                       "length": len(flops) + sum(lane[2] for lane in lanes)})
    return traced, used


def check_enables(netlist, flops, lane_names):
    problems = []
    for instance in flops:
        if source_port(netlist, netlist.net(instance, "SCE")) != "scan_en":
            problems.append(instance)
    for instance in lane_names:
        if source_port(netlist, netlist.net(instance, "scan_en")) != "scan_en":
            problems.append(instance)
    return problems


def report_chains(level, traced, netlist, used, directions):
    say(f"{level} chains:")
    for chain in traced:
        parts = [f"{len(chain['flops'])} flops"]
        if chain["latches"]:
            parts.append(f"lockup {', '.join(chain['latches'])}")
        for instance, lane_chain, length in chain["lanes"]:
            parts.append(f"{instance} chain {lane_chain} ({length} flops)")
        invert = ", inverting" if chain["invert"] else ""
        print(f"    chain {chain['index']:2d}  {chain['start']} -> {chain['end']}  length {chain['length']}  "
              f"({'; '.join(parts)}){invert}", flush=True)
    scan_flops = [name for name, cell in netlist.cells.items() if is_scan_flop(cell, directions)]
    plain_flops = [name for name, cell in netlist.cells.items()
                   if re.match(r"^sg13g2_df", cell)]
    left_out = [name for name in scan_flops if name not in used]
    say(f"{len(used)} of {len(scan_flops)} scan flops on the chains, {len(plain_flops)} flops without scan")
    problems = []
    if left_out:
        problems.append(f"{len(left_out)} scan flops are on no chain, for example {left_out[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan, for example {plain_flops[0]}")
    ends = [chain["end"] for chain in traced]
    for chain in traced:
        if chain["end"] != f"scan_out[{chain['index']}]":
            problems.append(f"chain {chain['index']} ends on {chain['end']}")
    if len(set(ends)) != len(ends):
        problems.append("two chains end on the same scan output")
    lengths = [chain["length"] for chain in traced]
    spread = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
    say(f"lengths {min(lengths)} to {max(lengths)}, longest {100 * spread:.1f}% over the shortest "
        f"(limit {100 * TOLERANCE:.0f}%)")
    if spread > TOLERANCE:
        problems.append(f"chain lengths differ by {100 * spread:.1f}%")
    return problems


# Simulation

def patched_cells(build, cells):
    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    source = need_file(os.path.join(kit, "sg13g2_stdcell.v"))
    udp = need_file(os.path.join(kit, "sg13g2_udp.v"))

    # Give every flop and latch output 1 ns. With zero delay a flop whose
    # clock passes a few buffers more than its neighbour's can sample the
    # neighbour's new value.
    text = open(source).read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), int_fwire_IQ(N?)\);", r"buf #1 (\1, int_fwire_IQ\2);", text)
    bodies = dict(re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, flags=re.S | re.M))
    registers = sorted(cell for cell in cells if re.match(r"^sg13g2_(s?df|dl[lh])", cell))
    for cell in registers:
        if "buf #1 (Q" not in bodies.get(cell, ""):
            raise Failure(f"the model of {cell} in {source} has no output to delay")
    copy = os.path.join(build, "sg13g2_stdcell_q_delay.v")
    with open(copy, "w") as handle:
        handle.write(text)
    say(f"cell models with 1 ns on {count} register outputs ({', '.join(registers)} used) "
        f"in {os.path.relpath(copy, ROOT)}")
    return [copy, udp]


def write_wrapper(build, module, chains):
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_dut (", "  input clk,", "  input rst_n,",
             "  input test_mode,", "  input scan_en,", f"  input [{chains - 1}:0] scan_in,",
             f"  output [{chains - 1}:0] scan_out", ");", "", f"  {module.name} u_dut ("]
    connections = []
    for port in module.ports:
        width = abs(module.ranges[port][0] - module.ranges[port][1]) + 1 if port in module.ranges else 1
        if port in ("clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif module.directions[port] == "input":
            connections.append(f"    .{port}({width}'b0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path = os.path.join(build, "scan_shift_dut.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def simulate(build, netlists, top_module, traced, cells, timeout):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise Failure(f"{tool} not found")

    # Check the Icarus version, because Icarus 12 leaves the kit models' delayed nets undriven
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)\.", version)
    if not match:
        raise Failure("cannot read the iverilog version")
    if int(match.group(1)) < 13:
        raise Failure(f"{shutil.which('iverilog')} is Icarus {match.group(1)}, version 13 or later is needed")
    say(f"{shutil.which('iverilog')}, Icarus Verilog {match.group(1)}")
    chains = len(traced)
    cycles = max(chain["length"] for chain in traced) + PATTERN + 16
    sources = [need_file(os.path.join(ROOT, BENCH)), write_wrapper(build, top_module, chains)]
    sources += netlists + [need_file(os.path.join(ROOT, path)) for path in SRAM_MODELS] + patched_cells(build, cells)
    binary = os.path.join(build, "scan_shift_tb.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    say(f"compiling {len(sources)} sources for {cycles} shift cycles")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-P", f"scan_shift_tb.CHAINS={chains}",
         "-P", f"scan_shift_tb.CYCLES={cycles}", "-o", binary] + sources,
        os.path.join(build, "compile.log"), timeout)

    # Show anything in the compile log beyond the notes on the kit's specify blocks
    kit_notes = re.compile(r"ifnone with an edge-sensitive path|Timing checks are not supported")
    with open(os.path.join(build, "compile.log")) as handle:
        other = [line.rstrip() for line in handle if line.strip() and not kit_notes.search(line)]
    for line in other[:10]:
        print(f"    {line}")
    if any(re.search(r"warning|error", line, re.I) for line in other):
        raise Failure(f"the compile log has {len(other)} warning lines, see {build}/compile.log")

    arguments = []
    for chain in traced:
        arguments.append(f"+length{chain['index']}={chain['length']}")
        if chain["invert"]:
            arguments.append(f"+invert{chain['index']}")
    log = os.path.join(build, "simulate.log")
    say(f"shifting at 40 ns, progress follows")
    if not shutil.which("timeout"):
        raise Failure("timeout not found")
    process = subprocess.Popen(["timeout", str(timeout), "vvp", "-n", binary] + arguments, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip())
            if line.startswith("scan_shift_tb:") or line.startswith("SCAN_SHIFT_TB"):
                print(f"    {line.rstrip()}", flush=True)
    status = process.wait()
    if status == 124:
        raise Failure(f"vvp timed out after {timeout} s, see {log}")
    say(f"vvp finished in {time.time() - start:.0f} s with status {status}")

    # Judge from the per-chain lines and the verdict
    results = {}
    for line in lines:
        match = re.match(r"scan_shift_tb: chain (\d+) length (\d+) latency (-?\d+) mismatches (\d+) unknown (\d+)$",
                         line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    problems = []
    for chain in traced:
        if chain["index"] not in results:
            problems.append(f"no result line for chain {chain['index']}")
            continue
        length, latency, mismatches, unknown = results[chain["index"]]
        if length != chain["length"] or latency != length or mismatches or unknown:
            problems.append(f"chain {chain['index']}: length {length}, pattern seen after {latency} cycles, "
                            f"{mismatches} wrong and {unknown} unknown bits")
    verdicts = [line for line in lines if line.startswith("SCAN_SHIFT_TB ")]
    if verdicts != ["SCAN_SHIFT_TB PASS"]:
        problems.append(f"bench verdict {verdicts[-1] if verdicts else 'missing'}")
    if status != 0:
        problems.append(f"vvp exited with status {status}")
    errors = [line for line in lines if re.search(r"\b(ERROR|FATAL|Error|error)\b", line)]
    if errors:
        problems.append(f"{len(errors)} error lines in {log}, first: {errors[0]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed or routed database and shift "
                                     "a pattern through all of them in a gate-level simulation.")
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("--db", help="database of the level (default: 6_final.odb, else 3_place.odb of its flow)")
    parser.add_argument("--netlist", help="netlist of the level, in place of --db")
    parser.add_argument("--lane-db", help="lane database substituted into the top (default as for the lane)")
    parser.add_argument("--lane-netlist", help="lane netlist substituted into the top, in place of --lane-db")
    parser.add_argument("--build", help="output folder (default build/scripts/scan_LEVEL)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool run")
    parser.add_argument("--trace-only", action="store_true", help="stop after the chain trace")
    options = parser.parse_args()

    build = os.path.abspath(options.build or os.path.join(ROOT, "build", "scripts", f"scan_{options.level}"))
    os.makedirs(build, exist_ok=True)
    os.chdir(ROOT)
    say(f"level {options.level}, output in {os.path.relpath(build, ROOT)}")

    # Netlists
    if options.netlist:
        netlist_path = need_file(os.path.abspath(options.netlist))
    else:
        database = os.path.abspath(options.db) if options.db else default_database(options.level)
        netlist_path = write_netlist(database, build, options.level, options.timeout)
    netlists = [netlist_path]
    lane_path = None
    if options.level == "top":
        if options.lane_netlist:
            lane_path = need_file(os.path.abspath(options.lane_netlist))
        else:
            lane_database = os.path.abspath(options.lane_db) if options.lane_db else default_database("lane")
            if not lane_database.endswith("6_final.odb"):
                say(f"note: the lane netlist comes from {os.path.basename(lane_database)}, not the final database")
            lane_path = write_netlist(lane_database, build, "lane", options.timeout)
        netlists.append(lane_path)

    # Read the netlists and the cell pins
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT is not set")
    directions = cell_directions([kit] + [os.path.join(ROOT, path) for path in SRAM_MODELS])
    lane_chains = None
    lane_module = None
    if lane_path:
        say(f"reading {os.path.relpath(lane_path, ROOT)}")
        modules = Reader(lane_path).modules()
        if "mci_lane" not in modules:
            raise Failure(f"{lane_path} holds no module mci_lane")
        lane_module = modules["mci_lane"]
        netlists[-1] = rename_clashes(lane_path, lane_module, build)
        lane_netlist = Netlist(lane_module, directions)
        say(f"{len(lane_module.instances)} instances in mci_lane")
        lane_traced, lane_used = trace(lane_netlist, CHAINS["lane"])
        problems = report_chains("lane", lane_traced, lane_netlist, lane_used, directions)
        problems += [f"lane: {name} has SCE off scan_en" for name in
                     check_enables(lane_netlist, lane_used, [])[:5]]
        if problems:
            raise Failure("; ".join(problems))
        lane_chains = {chain["index"]: chain for chain in lane_traced}
        directions["mci_lane"] = {port: lane_module.directions[port] for port in lane_module.ports}
    say(f"reading {os.path.relpath(netlist_path, ROOT)}")
    modules = Reader(netlist_path).modules()
    name = f"mci_{options.level}"
    if name not in modules:
        raise Failure(f"{netlist_path} holds no module {name}")
    module = modules[name]
    netlists[0] = rename_clashes(netlist_path, module, build)
    netlist = Netlist(module, directions)
    say(f"{len(module.instances)} instances in {name}")

    # Trace and check the chains
    traced, used = trace(netlist, CHAINS[options.level], lane_chains)
    problems = report_chains(options.level, traced, netlist, used, directions)
    lane_names = [instance for instance, cell in netlist.cells.items() if cell == "mci_lane"]
    if options.level == "top" and len(lane_names) != 4:
        problems.append(f"{len(lane_names)} lane instances found, 4 expected")
    enables = check_enables(netlist, used, lane_names)
    say(f"{len(used) + len(lane_names) - len(enables)} of {len(used) + len(lane_names)} scan enables come from scan_en")
    if enables:
        problems.append(f"{len(enables)} scan enables are not driven from scan_en, for example {enables[0]}")
    if problems:
        raise Failure("; ".join(problems))
    if options.trace_only:
        say("trace only, no simulation")
        print("SCAN_SHIFT_SIM FAIL (trace only, shift not simulated)")
        return 1

    # Shift
    cells = set(netlist.cells.values()) | set(lane_netlist.cells.values() if lane_path else [])
    problems = simulate(build, netlists, module, traced, cells, options.timeout)
    if problems:
        raise Failure("; ".join(problems))
    lengths = [chain["length"] for chain in traced]
    say(f"{len(traced)} chains of {min(lengths)} to {max(lengths)} flops shifted the pattern intact")
    print("SCAN_SHIFT_SIM PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(str(failure))
        print("SCAN_SHIFT_SIM FAIL")
        sys.exit(1)
    except Exception as crash:
        say(f"crashed: {type(crash).__name__}: {crash}")
        print("SCAN_SHIFT_SIM FAIL")
        sys.exit(1)
