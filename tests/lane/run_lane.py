#!/usr/bin/env python3
"""Lane harness against the reference model"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

import mci_model as model  # noqa: E402

LANES = 4
ACTIVE_LINES = 16
CASE_LINES = 16
LINE_CYCLES = 1500
WRITE_OPEN = 1010
PRIME_START = 10
FIRST_LINE = PRIME_START + 16 * 480 + 100
SRAM_MODELS = ("RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v")


# Link layout from the package

def read_package():
    path = os.path.join(ROOT, "rtl", "common", "mci_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    fields = {name: int(value) for name, value in
              re.findall(r"localparam int (F_\w+|R_\w+|FWD_W|RET_W|RET_LANE_W) = (\d+);", text)}
    needed = ("F_RP_VALID", "F_RP_ROW", "F_RP_WORD", "F_RP_DATA", "F_RN_VALID", "F_RN_ROW", "F_RN_WORD",
              "F_RN_DATA", "F_VEC_VALID", "F_VEC_LANE", "F_VEC_DATA", "F_LINE_VALID", "F_LINE_Y",
              "F_LINE_LAST", "F_LINE_PHASE", "F_LINE_SHIFT", "F_LINE_CARRY", "F_HALT", "F_BIST_EN",
              "F_BIST_MEN", "F_BIST_WE", "F_BIST_ADDR", "F_BIST_BG", "F_BIST_CMP", "F_BIST_CLR",
              "F_CLR_STANDIN", "FWD_W", "R_FAIL", "R_STANDIN", "RET_LANE_W")
    missing = [name for name in needed if name not in fields]
    if missing:
        raise SystemExit(f"run_lane: {path} lacks {', '.join(missing)}")
    return fields


F = read_package()


# Pictures and block rows

class RandomPicture:
    """Random 16-bit pixels, one row generated on first use."""

    def __init__(self, seed):
        self.seed = seed
        self.rows = {}

    def __getitem__(self, row):
        if row not in self.rows:
            rng = random.Random(self.seed * 4096 + row)
            self.rows[row] = [rng.randrange(1 << 16) for _ in range(model.WIDTH)]
        return self.rows[row]

    def __call__(self, row, pixel):
        return self[row][pixel]


def random_blocks(rng, span_x, span_y, occlusion=True, block_rows=ACTIVE_LINES // 8):
    def pick(span, width):
        return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, rng.randint(-span, span)))

    return [[model.pack_block(pick(span_x, 10), pick(span_y, 8), pick(span_x, 10), pick(span_y, 8),
                              rng.randrange(256), rng.randrange(4) if occlusion else 0,
                              rng.randrange(4) if occlusion else 0)
             for _ in range(model.BLOCKS_PER_ROW)] for _ in range(block_rows)]


def jump_blocks(rng):
    # Alternate the foreground between small and large shifts so that depth 2 misses
    rows = []
    for block_row in range(ACTIVE_LINES // 8):
        row = []
        for b in range(model.BLOCKS_PER_ROW):
            small = rng.choice((-6, -2, 2, 6))
            large = rng.choice((-250, -124, 124, 250, 60, -60))
            fg_vx = small if (b + block_row) % 2 == 0 else large
            bg_vx = large if b % 3 == 0 else -small
            row.append(model.pack_block(fg_vx, rng.choice((0, 8, -8, 30)), bg_vx, rng.randint(-40, 40),
                                        rng.randrange(256), rng.randrange(4), rng.randrange(4)))
        rows.append(row)
    return rows


def outside_blocks(rng):
    # Point the vectors out of the picture on every edge
    rows = []
    for block_row in range(ACTIVE_LINES // 8):
        row = []
        for b in range(model.BLOCKS_PER_ROW):
            toward = -1 if b < model.BLOCKS_PER_ROW // 2 else 1
            vx = toward * rng.choice((511, 400, 300)) if b % 59 in (0, 1, 58) or b in (0, 1, 238, 239) \
                else rng.randint(-512, 511)
            vy = (-128 if block_row == 0 else 127) if b % 2 else rng.randint(-128, 127)
            row.append(model.pack_block(vx, vy, min(-vx, 511), min(-vy, 127), rng.randrange(256), 0, rng.randrange(4)))
        rows.append(row)
    return rows


def matte_blocks(rng):
    # Put seed steps just left of each lane seam and inside lanes
    rows = []
    for block_row in range(ACTIVE_LINES // 8):
        row = []
        level = 0
        for b in range(model.BLOCKS_PER_ROW):
            if b % 60 in (59, 20) or b % 7 == 3:
                level = 255 - level if rng.random() < 0.8 else rng.randrange(256)
            row.append(model.pack_block(rng.randint(-20, 20), rng.randint(-8, 8), rng.randint(-20, 20),
                                        rng.randint(-8, 8), level, 0, 0))
        rows.append(row)
    return rows


def make_cases(selected, seed=2024):
    cases = []
    rng = random.Random(seed)

    def add(name, blocks, phase, shift, seed, **options):
        case = dict(name=name, blocks=blocks, phase=phase, shift=shift, seed=seed)
        case.update(options)
        cases.append(case)

    add("still", [[model.pack_block(0, 0, 0, 0, 128, 0, 0)] * model.BLOCKS_PER_ROW] * 2, 128, 2, 1)
    add("random", random_blocks(rng, 80, 40), 77, 3, 2)
    add("wide", random_blocks(rng, 512, 128), 200, 1, 3)
    add("jumps", jump_blocks(rng), 128, 2, 4, clear_lane=1)
    add("outside", outside_blocks(rng), 255, 0, 5)
    add("phase0", random_blocks(rng, 300, 100), 0, 7, 6)
    add("matte", matte_blocks(rng), 96, 3, 7)
    add("halt", random_blocks(rng, 200, 60), 150, 4, 8, halt_line=5, halt_at=300, halt_cycles=40)
    add("bist", random_blocks(rng, 20, 8), 64, 2, 9, bist=True)
    add("bottom", random_blocks(rng, 160, 128), 180, 5, 10, first_line=1064, active_lines=1080)
    if selected:
        unknown = set(selected) - {case["name"] for case in cases}
        if unknown:
            raise SystemExit(f"run_lane: unknown case {', '.join(sorted(unknown))}")
        cases = [case for case in cases if case["name"] in selected]
    return cases


# Stimulus

def put(word, offset, width, value):
    if value < 0 or value >> width:
        raise ValueError(f"value {value} does not fit {width} bits at {offset}")
    return word | (value << offset)


def line_start_cycle(index):
    return FIRST_LINE + LINE_CYCLES * index


def case_lines(case):
    first = case.get("first_line", 0)
    return list(range(first, first + CASE_LINES))


def build_stimulus(case, prev_rows, next_rows):
    events = {}

    def add(cycle, offset, width, value):
        events[cycle] = put(events.get(cycle, 0), offset, width, value)

    def reference_word(cycle, frame, row, word, rows):
        prefix = "F_RP_" if frame == 0 else "F_RN_"
        data = 0
        for p in range(4):
            data |= rows[row][4 * word + p] << (16 * p)
        add(cycle, F[prefix + "VALID"], 1, 1)
        add(cycle, F[prefix + "ROW"], 11, row)
        add(cycle, F[prefix + "WORD"], 9, word)
        add(cycle, F[prefix + "DATA"], 64, data)

    # Prime the rows of the first line's window in both frames
    lines = case_lines(case)
    last_row = case.get("active_lines", ACTIVE_LINES) - 1
    first_rows = range(max(0, lines[0] - 7), lines[0] + 9)
    for index, row in enumerate(first_rows):
        for word in range(480):
            cycle = PRIME_START + 480 * index + word
            reference_word(cycle, 0, row, word, prev_rows)
            reference_word(cycle, 1, row, word, next_rows)

    for index, y in enumerate(lines):
        start = line_start_cycle(index)
        blocks = case["blocks"][(y - lines[0]) >> 3]
        seeds = [model.unpack_block(word)["seed"] for word in blocks]
        carry = model.carry_ins(seeds, case["shift"])

        # Line start with the settings and the four carry-ins
        add(start, F["F_LINE_VALID"], 1, 1)
        add(start, F["F_LINE_Y"], 11, y)
        add(start, F["F_LINE_LAST"], 11, last_row)
        add(start, F["F_LINE_PHASE"], 8, case["phase"])
        add(start, F["F_LINE_SHIFT"], 3, case["shift"])
        for lane in range(LANES):
            add(start, F["F_LINE_CARRY"] + 16 * lane, 16, carry[lane])

        # Block words in rotation, lane j's block b at line cycle 16b + 4j
        for k in range(model.BLOCKS_PER_ROW):
            lane = k % 4
            block = k // 4
            add(start + 4 * k, F["F_VEC_VALID"], 1, 1)
            add(start + 4 * k, F["F_VEC_LANE"], 2, lane)
            add(start + 4 * k, F["F_VEC_DATA"], 48, blocks[model.LANE_PIXELS // 8 * lane + block])

        # Row y + 9 in the write window
        if y + 9 <= last_row:
            for word in range(480):
                reference_word(start + WRITE_OPEN + word, 0, y + 9, word, prev_rows)
                reference_word(start + WRITE_OPEN + word, 1, y + 9, word, next_rows)

        if case.get("halt_line") == index:
            for cycle in range(start + case["halt_at"], start + case["halt_at"] + case["halt_cycles"]):
                add(cycle, F["F_HALT"], 1, 1)

    end = line_start_cycle(len(lines)) + 100
    if "clear_lane" in case:
        add(end - 50, F["F_CLR_STANDIN"] + case["clear_lane"], 1, 1)

    # March a few words through the BIST port, the second read expects the wrong background
    if case.get("bist"):
        base = end
        for cycle in range(base, base + 40):
            add(cycle, F["F_HALT"], 1, 1)
        for cycle in range(base + 4, base + 34):
            add(cycle, F["F_BIST_EN"], 1, 1)
        operations = [(base + 8, 1, 5, 1, 0), (base + 9, 1, 6, 0, 0), (base + 10, 0, 5, 1, 1),
                      (base + 11, 0, 6, 0, 1), (base + 12, 0, 5, 0, 1)]
        for cycle, write, address, background, compare in operations:
            add(cycle, F["F_BIST_MEN"], 1, 1)
            add(cycle, F["F_BIST_WE"], 1, write)
            add(cycle, F["F_BIST_ADDR"], 10, address)
            add(cycle, F["F_BIST_BG"], 1, background)
            add(cycle, F["F_BIST_CMP"], 1, compare)
        end = base + 60
    return events, end


def write_stimulus(path, events, end):
    digits = (F["FWD_W"] + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"END {end}\n")
        for cycle in sorted(events):
            handle.write(f"{cycle} {events[cycle]:0{digits}x}\n")


# Build and run

def build(depth, build_dir, threads):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("run_lane: PDK_ROOT is not set")
    sram_dir = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cell_dir = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    models = [os.path.join(sram_dir, name) for name in SRAM_MODELS]
    models += [os.path.join(cell_dir, "sg13g2_udp.v"), os.path.join(cell_dir, "sg13g2_stdcell.v")]
    rtl = [os.path.join(ROOT, "rtl", "common", name) for name in
           ("mci_pkg.sv", "mci_sram_1024x64.sv", "mci_sram_256x48.sv", "mci_clock_gate.sv", "mci_sync.sv")]
    lane_dir = os.path.join(ROOT, "rtl", "lane")
    rtl += sorted(os.path.join(lane_dir, name) for name in os.listdir(lane_dir) if name.endswith(".sv"))
    for path in models + rtl:
        if not os.path.isfile(path):
            raise SystemExit(f"run_lane: missing source {path}")
    if shutil.which("verilator") is None:
        raise SystemExit("run_lane: verilator is not on PATH")

    object_dir = os.path.join(build_dir, f"obj_depth{depth}")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "lane_tb", f"-GDEPTH={depth}",
               "--Mdir", object_dir, "-o", "lane_tb", "+define+FUNCTIONAL"]
    command += models + rtl + [os.path.join(ROOT, "tests", "lane", "lane_tb.sv")]
    print(f"build: depth {depth} in {object_dir}", flush=True)
    log_path = os.path.join(build_dir, f"build_depth{depth}.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"run_lane: verilator failed for depth {depth}, see {log_path}")
    return os.path.join(object_dir, "lane_tb")


def parse_output(path):
    pixels = {lane: [] for lane in range(LANES)}
    status = {}
    errors = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "P":
                pixels[int(parts[1])].append((int(parts[2]), int(parts[3], 16), int(parts[4]), int(parts[5])))
            elif parts[0] == "S":
                status[int(parts[1])] = (int(parts[2]), int(parts[3]))
            elif parts[0] == "E":
                errors.append(line.strip())
            else:
                raise ValueError(f"{path}: cannot parse '{line.strip()}'")
    if len(status) != LANES:
        raise ValueError(f"{path}: status lines missing")
    return pixels, status, errors


def check_case(case, depth, pixels, status, errors, expected_rows, expected_standin):
    problems = list(errors)
    latency = {}
    halted = case.get("halt_line")

    for lane in range(LANES):
        stream = pixels[lane]
        position = 0
        for index in range(len(expected_rows)):
            start = line_start_cycle(index)
            line_pixels = []
            while position < len(stream) and stream[position][0] < start + LINE_CYCLES:
                line_pixels.append(stream[position])
                position += 1
            expected = expected_rows[index][model.LANE_PIXELS * lane: model.LANE_PIXELS * (lane + 1)]
            if halted == index:
                # Only a prefix of the abandoned line may appear
                count = len(line_pixels)
                if count >= model.LANE_PIXELS or count == 0:
                    problems.append(f"lane {lane} line {index}: {count} pixels on the halted line")
                last_cycle = line_pixels[-1][0] if line_pixels else 0
                halt_seen = start + case["halt_at"] + lane + 2
                if last_cycle > halt_seen:
                    problems.append(f"lane {lane} line {index}: pixel at {last_cycle} after the halt at {halt_seen}")
                expected = expected[:count]
            elif len(line_pixels) != model.LANE_PIXELS:
                problems.append(f"lane {lane} line {index}: {len(line_pixels)} pixels")
                continue
            if not line_pixels:
                continue

            # Fixed latency, one pixel every two cycles, sol and eol flags
            offset = line_pixels[0][0] - start
            latency.setdefault(lane, offset)
            if offset != latency[lane]:
                problems.append(f"lane {lane} line {index}: latency {offset}, earlier {latency[lane]}")
            for n, (cycle, data, sol, eol) in enumerate(line_pixels):
                if cycle != line_pixels[0][0] + 2 * n:
                    problems.append(f"lane {lane} line {index} pixel {n}: cycle {cycle} breaks the two-cycle rate")
                    break
                if sol != (n == 0) or eol != (n == model.LANE_PIXELS - 1):
                    problems.append(f"lane {lane} line {index} pixel {n}: sol {sol} eol {eol}")
                    break
            mismatches = [n for n, pixel in enumerate(line_pixels) if pixel[1] != expected[n]]
            if mismatches:
                n = mismatches[0]
                problems.append(f"lane {lane} line {index}: {len(mismatches)} pixel mismatches, first pixel {n} "
                                f"got {line_pixels[n][1]:04x} expected {expected[n]:04x}")
        if position != len(stream):
            problems.append(f"lane {lane}: {len(stream) - position} pixels after the last line")

        # Stand-in count and BIST flags from the return link
        standin, fail = status[lane]
        want = 0 if case.get("clear_lane") == lane else expected_standin[lane]
        if halted is None and standin != want:
            problems.append(f"lane {lane}: STANDIN_COUNT {standin}, model {want}")
        want_fail = 0xF if case.get("bist") else 0
        if fail != want_fail:
            problems.append(f"lane {lane}: BIST fail bits {fail:x}, expected {want_fail:x}")
    return problems, latency


def main():
    parser = argparse.ArgumentParser(description="run the lane harness against the reference model")
    parser.add_argument("--depth", type=int, action="append", choices=(2, 3, 4), help="gather depth (repeatable)")
    parser.add_argument("--case", action="append", help="case name (repeatable)")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "lane_rtl"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--no-build", action="store_true", help="reuse the simulators already built")
    parser.add_argument("--seed", type=int, default=2024, help="seed of the case vectors")
    arguments = parser.parse_args()

    depths = arguments.depth or [2, 3, 4]
    cases = make_cases(arguments.case, arguments.seed)
    os.makedirs(arguments.build_dir, exist_ok=True)
    passed = failed = 0

    for depth in depths:
        binary = os.path.join(arguments.build_dir, f"obj_depth{depth}", "lane_tb")
        if not arguments.no_build:
            binary = build(depth, arguments.build_dir, arguments.threads)
        if not os.path.isfile(binary):
            raise SystemExit(f"run_lane: no simulator at {binary}")

        for case in cases:
            started = time.perf_counter()
            prev = RandomPicture(100 + case["seed"])
            nxt = RandomPicture(200 + case["seed"])
            rows = []
            standin = [0] * LANES
            lines = case_lines(case)
            for y in lines:
                pixels, counts = model.render_line(prev, nxt, case["blocks"][(y - lines[0]) >> 3], y, case["phase"],
                                                   case["shift"], case.get("active_lines", ACTIVE_LINES), depth)
                rows.append(pixels)
                standin = [total + count for total, count in zip(standin, counts)]
            events, end = build_stimulus(case, prev, nxt)
            stem = os.path.join(arguments.build_dir, f"{case['name']}_depth{depth}")
            write_stimulus(stem + ".stim", events, end)

            result = subprocess.run([binary, f"+stimulus={stem}.stim", f"+output={stem}.out"],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            with open(stem + ".log", "w") as log:
                log.write(result.stdout)
            if result.returncode != 0 or "lane_tb: done" not in result.stdout:
                problems = [f"simulator exit {result.returncode}, see {stem}.log"]
                problems += [line for line in result.stdout.splitlines() if "Assert" in line or "Error" in line][:5]
                latency = {}
            else:
                try:
                    pixels, status, errors = parse_output(stem + ".out")
                    problems, latency = check_case(case, depth, pixels, status, errors, rows, standin)
                except (OSError, ValueError) as error:
                    problems = [f"cannot read the simulator output: {error}"]
                    latency = {}

            seconds = time.perf_counter() - started
            label = f"depth {depth} {case['name']:<8}"
            if problems:
                failed += 1
                print(f"FAIL  {label} ({seconds:.1f} s)", flush=True)
                for problem in problems[:8]:
                    print(f"      {problem}", flush=True)
            else:
                passed += 1
                lat = " ".join(str(latency.get(lane, "-")) for lane in range(LANES))
                print(f"pass  {label} stand-ins {standin} latency {lat} ({seconds:.1f} s)", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
