#!/usr/bin/env python3
"""Baraboo-MCI bench case generator"""

import argparse
import math
import pathlib
import random
import re
import sys
import zlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

import mci_model  # noqa: E402

MASK = 0xFFFFFFFF
CASE_MAGIC = 0x4D434943
FORMAT_MAGIC = 0x4D434946
LANES = 4
LANE_PIXELS = 480
BLOCKS = 240
ACTIVE_LINES = 16
FRAME_LINES = 20
VECTOR_BUFFERS = 4


# Reference picture, same hash as tb/mci_tb.sv

def pattern(frame, row, pixel):
    h = (frame * 0x9E3779B1 + row * 0x85EBCA77 + pixel * 0xC2B2AE3D) & MASK
    h ^= h >> 16
    h = (h * 0x7FEB352D) & MASK
    h ^= h >> 15
    h = (h * 0x846CA68B) & MASK
    h ^= h >> 16
    return h & 0xFFFF


def picture(frame):
    return lambda row, pixel: pattern(frame, row, pixel)


def line_crc(pixels):
    data = bytearray()
    for pixel in pixels:
        data.append(pixel & 0xFF)
        data.append(pixel >> 8)
    return zlib.crc32(bytes(data)) & MASK


# Block fields

def block(fg=(0, 0), bg=(0, 0), seed=0, fg_occ=0, bg_occ=0):
    return mci_model.pack_block(fg[0], fg[1], bg[0], bg[1], seed, fg_occ, bg_occ)


def clamp(value, lowest, highest):
    return min(max(value, lowest), highest)


def smooth_field(rng, frame, block_rows):
    """Slowly varying motion with a foreground object and mixed occlusion."""
    rows = []
    for block_row in range(block_rows):
        words = []
        for b in range(BLOCKS):
            angle = 2 * math.pi * (b + 37 * frame) / BLOCKS
            bg = (clamp(round(48 * math.sin(angle)) + rng.randint(-3, 3), -512, 511),
                  clamp(round(12 * math.cos(angle + block_row)) + rng.randint(-2, 2), -128, 127))
            inside = 70 + 10 * frame <= b < 150 + 10 * frame
            fg = (clamp(bg[0] + (90 if inside else rng.randint(-6, 6)), -512, 511),
                  clamp(bg[1] + (-20 if inside else 0), -128, 127))
            seed = 255 if inside else rng.choice((0, 0, 0, 16, 40))
            words.append(block(fg, bg, seed, rng.choice((0, 0, 0, 1, 2, 3)), rng.choice((0, 0, 1, 2))))
        rows.append(words)
    return rows


def jump_field(rng, frame, block_rows):
    """A different vector in every block, so every boundary is a jump."""
    rows = []
    for _ in range(block_rows):
        words = []
        for b in range(BLOCKS):
            fg = (rng.randint(-240, 240), rng.randint(-60, 60))
            bg = (rng.randint(-240, 240), rng.randint(-60, 60))
            words.append(block(fg, bg, rng.randint(0, 255), rng.randint(0, 3), rng.randint(0, 3)))
        rows.append(words)
    return rows


def matte_field(rng, frame, block_rows):
    """Seed steps in both directions, three of them just left of a lane seam."""
    rows = []
    for block_row in range(block_rows):
        words = []
        for b in range(BLOCKS):
            if b < 20:
                seed = 0
            elif b < 40:
                seed = 255
            elif b < 59:
                seed = 0
            elif b < 119:
                seed = 255
            elif b < 179:
                seed = 0
            elif b < 220:
                seed = 255
            else:
                seed = 30
            if block_row % 2:
                seed = 255 - seed
            fg = (64 + rng.randint(-2, 2), 8)
            bg = (-64 + rng.randint(-2, 2), -8)
            words.append(block(fg, bg, seed))
        rows.append(words)
    return rows


def edge_field(rng, frame, block_rows):
    """Vectors that point out of the picture at all four edges."""
    rows = []
    for block_row in range(block_rows):
        words = []
        top = block_row == 0
        bottom = block_row == block_rows - 1
        for b in range(BLOCKS):
            fg = [rng.randint(-40, 40), rng.randint(-12, 12)]
            bg = [rng.randint(-40, 40), rng.randint(-12, 12)]

            # Point up at the top and down at the bottom, in both frames
            if top:
                fg[1] = (127, 40, 3)[b % 3]
                bg[1] = (-128, -40, -3)[b % 3]
            if bottom:
                fg[1] = (-128, -40, -3)[b % 3]
                bg[1] = (127, 40, 3)[b % 3]

            # Point left at the left edge and right at the right edge
            if b < 4:
                fg[0] = (511, 200, 24, 3)[b]
                bg[0] = (-512, -200, -24, -3)[b]
            if b >= BLOCKS - 4:
                fg[0] = (-3, -24, -200, -512)[b - BLOCKS + 4]
                bg[0] = (3, 24, 200, 511)[b - BLOCKS + 4]
            words.append(block(tuple(fg), tuple(bg), rng.choice((0, 128, 255)), rng.randint(0, 3), rng.randint(0, 3)))
        rows.append(words)
    return rows


def still_field(rng, frame, block_rows):
    """Every vector 0, so each output pixel reads the two frames at its own place."""
    rows = []
    for _ in range(block_rows):
        rows.append([block(seed=rng.choice((0, 64, 200, 255)), fg_occ=rng.randint(0, 3), bg_occ=rng.randint(0, 3))
                     for _ in range(BLOCKS)])
    return rows


def seam_field(rng, frame, block_rows):
    """Seeds that change along the row, so each lane's carry-in differs from row to row."""
    rows = []
    for _ in range(block_rows):
        words = []
        level = rng.randint(0, 255)
        for b in range(BLOCKS):
            if rng.random() < 0.2:
                level = rng.randint(0, 255)
            fg = (rng.randint(-60, 60), rng.randint(-16, 16))
            bg = (rng.randint(-60, 60), rng.randint(-16, 16))
            words.append(block(fg, bg, level, rng.randint(0, 3), rng.randint(0, 3)))
        rows.append(words)
    return rows


# Spec check
#
# A second, plain reading of the pixel equations and the gather procedure.
# It checks the model on sample lines before any case is written, so the
# expected results do not rest on the model alone.

def spec_line(prev, nxt, words, y, phase, shift, active_lines, depth, carry=None):
    fields = [mci_model.unpack_block(word) for word in words]
    pictures = (prev, nxt)

    def sample(frame, row, pixel):
        if 0 <= row < active_lines and 0 <= pixel < 1920:
            return pictures[frame](row, pixel)
        return 0

    # Taps of every pixel, layer and frame
    taps = {}
    for layer, (vx_name, vy_name) in enumerate((("fg_vx", "fg_vy"), ("bg_vx", "bg_vy"))):
        for frame in (0, 1):
            for x in range(1920):
                vx = fields[x >> 3][vx_name]
                vy = fields[x >> 3][vy_name]
                if frame == 0:
                    dx = -((phase * vx + 32) >> 6)
                    dy = -((phase * vy + 32) >> 6)
                else:
                    dx = ((256 - phase) * vx + 32) >> 6
                    dy = ((256 - phase) * vy + 32) >> 6
                dx = clamp(dx, -256, 239)
                dy = clamp(dy, -112, 127)
                xs = clamp(16 * x + dx, 0, 16 * 1919)
                xc = min(xs, 16 * 1918)
                ys = clamp(16 * y + dy, 0, 16 * (active_lines - 1))
                taps[layer, frame, x] = (xs >> 4, xs & 15, 2 * (xc >> 5), (xc >> 1) & 15, ys >> 4, ys & 15)

    # Hit or miss of every second word, per lane, bank and layer
    missing = {}
    standin = [0] * LANES
    for lane in range(LANES):
        for layer in (0, 1):
            for frame in (0, 1):
                for parity in (0, 1):
                    lists = []
                    for n in range(LANE_PIXELS):
                        xi, fx, e, fc, yi, fy = taps[layer, frame, LANE_PIXELS * lane + n]
                        row = yi if yi % 2 == parity else yi + 1
                        lists.append([(row, e // 4)] + ([(row, e // 4 + 1)] if e % 4 else []))
                    fetch = []
                    first = [0] * LANE_PIXELS
                    last = [0] * LANE_PIXELS
                    for n, words_needed in enumerate(lists):
                        if n and words_needed == lists[n - 1]:
                            first[n], last[n] = first[n - 1], last[n - 1]
                        elif n and words_needed[0] == fetch[last[n - 1]]:
                            first[n] = last[n - 1]
                            fetch += words_needed[1:]
                            last[n] = len(fetch) - 1
                        else:
                            first[n] = len(fetch)
                            fetch += words_needed
                            last[n] = len(fetch) - 1
                    count = 0
                    for slot in range(-4, LANE_PIXELS):
                        if slot >= 0:
                            if first[slot] >= count:
                                raise SystemExit(f"gen_cases: spec check finds a first word missing, lane {lane}")
                            miss = last[slot] >= count
                            missing[layer, frame, parity, LANE_PIXELS * lane + slot] = miss
                            standin[lane] += miss
                        following = slot + 1
                        window = 0 if following <= 0 else len(fetch) if following >= LANE_PIXELS else first[following]
                        if count < len(fetch) and count < window + depth:
                            count += 1

    # Bilinear taps, temporal blend and compositor
    state = fields[0]["seed"] << 8
    pixels = []
    for x in range(1920):
        if carry is not None and x % LANE_PIXELS == 0:
            state = carry[x // LANE_PIXELS]
        state += ((fields[x >> 3]["seed"] << 8) - state) >> shift
        level = (state + 128) >> 8
        alpha = level + (level >> 7)
        layers = []
        for layer, occ_name in ((0, "fg_occ"), (1, "bg_occ")):
            results = []
            for frame in (0, 1):
                xi, fx, e, fc, yi, fy = taps[layer, frame, x]
                c = x & 1
                vertical = [0, 0]
                for row, weight in ((yi, 16 - fy), (yi + 1, fy)):
                    luma = [sample(frame, row, p) & 255 for p in (xi, xi + 1)]
                    chroma = [sample(frame, row, p) >> 8 for p in (e + c, e + 2 + c)]
                    if missing[layer, frame, row % 2, x]:
                        if xi + 1 >= e + 2:
                            luma[1] = sample(frame, row, e + 1) & 255
                        chroma[1] = chroma[0]
                    vertical[0] += (luma[0] * (16 - fx) + luma[1] * fx) * weight
                    vertical[1] += (chroma[0] * (16 - fc) + chroma[1] * fc) * weight
                results.append([(value + 128) >> 8 for value in vertical])
            occ = fields[x >> 3][occ_name]
            w_prev, w_next = {1: (256, 0), 2: (0, 256)}.get(occ, (256 - phase, phase))
            layers.append([(results[0][i] * w_prev + results[1][i] * w_next + 128) >> 8 for i in (0, 1)])
        out = [(layers[0][i] * alpha + layers[1][i] * (256 - alpha) + 128) >> 8 for i in (0, 1)]
        pixels.append((out[1] << 8) | out[0])
    return pixels, standin


def spec_check(name, frame, blocks, phase, shift, depth, active_lines=ACTIVE_LINES):
    for y in (0, 5, active_lines - 1):
        words = blocks[y // 8]
        model = mci_model.render_line(picture(frame), picture(frame + 1), words, y, phase, shift, active_lines, depth)
        plain = spec_line(picture(frame), picture(frame + 1), words, y, phase, shift, active_lines, depth)
        if model[1] != plain[1]:
            raise SystemExit(f"gen_cases: {name} frame {frame} line {y}: model stand-ins {model[1]}, "
                             f"spec check {plain[1]}")
        for x in range(1920):
            if model[0][x] != plain[0][x]:
                raise SystemExit(f"gen_cases: {name} frame {frame} line {y} pixel {x}: model 0x{model[0][x]:04x}, "
                                 f"spec check 0x{plain[0][x]:04x}")


# Runs: index as in the bench, frames, (PHASE, MATTE_SHIFT) per frame, field
RUNS = {
    "workload": (0, [(0x60, 3), (0x60, 3)], smooth_field),
    "bist": (1, [(0x4D, 3), (0xC9, 5), (0x4D, 7)], matte_field),
    "jumps": (3, [(0x4D, 2)], jump_field),
    "matte": (4, [(0x80, 7), (0x80, 3), (0x80, 7)], matte_field),
    "edges": (5, [(0xC9, 2)], edge_field),
    "ahead": (6, [(0x80, 2), (0xC9, 2), (0x4D, 5)], smooth_field),
    "bist_midline": (7, [(0x70, 2)] * 3, smooth_field),
    "reset": (8, [(0x90, 4)] * 2, smooth_field),
    "stalls": (9, [(0x80, 2)], smooth_field),
    "regs": (10, [(0x80, 2), (0x41, 2)], jump_field),
    "ref_tail": (11, [(0x80, 2), (0x80, 2)], still_field),
    "carry_late": (12, [(0x80, 4)] * 3, seam_field),
    "carry_start": (13, [(0x80, 4)] * 2, seam_field),
    "vec_late_row": (14, [(0x80, 0)] * 3, jump_field),
    "fmt_lower": (21, [(0x80, 2), (0x60, 3), (0xA0, 2), (0x80, 4), (0x50, 2)], smooth_field),
    "fmt_wait": (22, [(0x70, 3), (0x90, 2), (0x80, 3), (0x60, 2)], smooth_field),
    "fmt_late": (23, [(0x80, 2), (0x90, 3), (0x70, 2), (0x80, 2)], smooth_field),
    "bist_apart": (24, [(0x80, 2), (0x68, 3)] * 6, smooth_field),
}

# Frame formats: run, then (ACTIVE_LINES, FRAME_LINES) of each frame
#
# A run listed here writes both registers while the streams run, and its
# expected file holds each frame's format after the frame's settings.
FORMATS = {
    "fmt_lower": [(24, 28), (24, 28), (16, 20), (16, 20), (24, 28)],
    "fmt_wait": [(16, 20), (16, 20), (24, 28), (16, 20)],
    "fmt_late": [(16, 20), (16, 20), (24, 28), (24, 28)],
}

# Runs with another ACTIVE_LINES and FRAME_LINES than the default
GEOMETRY = {
    "ref_tail": (24, 28),
    "vec_late_row": (16, 24),
}

# Lines written out pixel by pixel: run, then (frame, line) of each
#
# The bench compares a late line only over the blocks that were in place
# when it started, so it needs the on-time line pixel by pixel. The other
# entries let a failing line name its first wrong pixels.
PIXEL_LINES = {
    "matte": [(2, 8), (2, 9)],
    "ref_tail": [(0, 16)],
    "carry_late": [(1, 8), (1, 9), (1, 10), (2, 8), (2, 9)],
    "vec_late_row": [(frame, line) for frame in range(3) for line in (8, 9, 10)],
}

# Runs whose carry-ins must differ from those of the row four rows back
SEAM_RUNS = ("carry_late", "carry_start")

# Late block rows: run, then (frame, block row, seed of the row's first word)
#
# The bench sends the first word of the row early and holds the rest until
# the row's first line has been read. That line is late. The row repeats
# the previous row's words apart from the first seed, so only the carry-in
# differs from an on-time line. The expected file keeps that line as
# rendered from the carry-ins that the buffer still holds from its previous
# row. The bench now compares the late line only over the blocks in place,
# against the on-time line in the pixel file.
LATE_ROWS = {
    "matte": (2, 1, 50),
}


def late_row(sent, frame, block_row, seed, phase, shift):
    """The late row's words and the previous row of its buffer."""
    position = len(sent) + block_row - VECTOR_BUFFERS
    if position < 0:
        raise SystemExit(f"gen_cases: block row {block_row} of frame {frame} has no previous row in its buffer")
    words, old_phase, old_shift = sent[position]
    if (old_phase, old_shift) != (phase, shift):
        raise SystemExit(f"gen_cases: block row {block_row} of frame {frame} is late into a buffer whose row "
                         "had other settings")
    first = mci_model.unpack_block(words[0])
    if first["seed"] == seed:
        raise SystemExit(f"gen_cases: block row {block_row} of frame {frame} has the first seed that its buffer "
                         "already holds")
    first["seed"] = seed
    return [mci_model.pack_block(**first)] + words[1:], words


def stale_alpha(seeds, shift, carry):
    alpha = []
    for lane in range(LANES):
        state = carry[lane]
        for x in range(LANE_PIXELS * lane, LANE_PIXELS * (lane + 1)):
            state += ((seeds[x >> 3] << 8) - state) >> shift
            level = (state + 128) >> 8
            alpha.append(level + (level >> 7))
    return alpha


def late_line(name, frame, words, stale_words, y, phase, shift, depth, active_lines=ACTIVE_LINES):
    """Pixels of a late line that starts from the carry-ins of the buffer's previous row."""
    fields = [mci_model.unpack_block(word) for word in words]
    carry = mci_model.carry_ins([mci_model.unpack_block(word)["seed"] for word in stale_words], shift)
    alpha = stale_alpha([block["seed"] for block in fields], shift, carry)
    read_prev = mci_model._row_reader(picture(frame), {})
    read_next = mci_model._row_reader(picture(frame + 1), {})
    pixels, standin = mci_model._render_line(read_prev, read_next, fields, alpha, y, phase, active_lines, depth)

    # Check the late line against the plain reading as well
    plain = spec_line(picture(frame), picture(frame + 1), words, y, phase, shift, active_lines, depth, carry)
    if plain != (pixels, standin):
        raise SystemExit(f"gen_cases: {name} frame {frame} late line {y}: model and spec check differ")
    return pixels


def check_seams(name, sent, shift):
    """Stop if a block row's carry-ins repeat those that its buffer held before."""
    seeds = [[mci_model.unpack_block(word)["seed"] for word in words] for words, _, _ in sent]
    for position in range(len(seeds)):
        carry = mci_model.carry_ins(seeds[position], shift)
        stale = mci_model.carry_ins(seeds[position - VECTOR_BUFFERS], shift) if position >= VECTOR_BUFFERS \
            else [0] * LANES
        for lane in range(1, LANES):
            if abs(carry[lane] - stale[lane]) < 8 << 8:
                raise SystemExit(f"gen_cases: {name} block row {position}: lane {lane} carry-in 0x{carry[lane]:04x} "
                                 f"is close to the buffer's old one 0x{stale[lane]:04x}")


def rtl_depth():
    path = ROOT / "rtl" / "lane" / "mci_lane.sv"
    if not path.exists():
        raise SystemExit(f"gen_cases: {path} is missing, give --depth")
    match = re.search(r"parameter\s+(?:int\s+(?:unsigned\s+)?)?GATHER_DEPTH\s*=\s*(\d+)", path.read_text())
    if not match:
        raise SystemExit(f"gen_cases: no GATHER_DEPTH default in {path}")
    return int(match.group(1))


def generate(name, depth, out_root):
    index, settings, field = RUNS[name]
    rng = random.Random(f"mci-{name}")
    frames = len(settings)
    formats = FORMATS.get(name)
    if formats is not None and len(formats) != frames:
        raise SystemExit(f"gen_cases: {name} has {frames} frames but {len(formats)} formats")
    for active_lines, frame_lines in formats or []:
        if active_lines % 8 or not 16 <= active_lines <= 1080 or not active_lines + 4 <= frame_lines <= 2047:
            raise SystemExit(f"gen_cases: {name} has the format {active_lines}/{frame_lines}")
    geometry = GEOMETRY.get(name, (ACTIVE_LINES, FRAME_LINES))
    first_format = formats[0] if formats else geometry
    expected = [FORMAT_MAGIC if formats else CASE_MAGIC, index, *first_format, frames, depth]
    comments = {0: "magic, run index, ACTIVE_LINES, FRAME_LINES, frames, GATHER_DEPTH"}
    vector_lines = []
    sent = []
    late = LATE_ROWS.get(name)
    pixel_lines = PIXEL_LINES.get(name, [])
    pixel_words = [len(pixel_lines)]

    for frame, (phase, shift) in enumerate(settings):
        active_lines, frame_lines = formats[frame] if formats else geometry
        blocks = field(rng, frame, active_lines // 8)
        if late and late[0] == frame:
            blocks[late[1]], stale_words = late_row(sent, frame, late[1], late[2], phase, shift)
        spec_check(name, frame, blocks, phase, shift, depth, active_lines)
        rows, standin = mci_model.render_frame(picture(frame), picture(frame + 1), blocks, phase, shift,
                                               active_lines, depth)

        # Keep the on-time pixels of the listed lines
        for listed_frame, y in pixel_lines:
            if listed_frame == frame:
                pixel_words += [(frame << 16) | y] + rows[y]

        # Replace the first line of a late row, whose stand-ins stay those of an on-time line
        if late and late[0] == frame:
            y = 8 * late[1]
            pixels = late_line(name, frame, blocks[late[1]], stale_words, y, phase, shift, depth, active_lines)
            if pixels == rows[y]:
                raise SystemExit(f"gen_cases: {name} frame {frame} late line {y} equals the on-time line")
            rows[y] = pixels
            print(f"gen_cases: {name} frame {frame}: line {y} starts late from the carry-ins of the buffer's "
                  "previous row")
        sent += [(words, phase, shift) for words in blocks]
        if name in SEAM_RUNS:
            check_seams(name, sent, shift)
        if formats:
            comments[len(expected)] = (f"frame {frame}: PHASE, MATTE_SHIFT, ACTIVE_LINES, FRAME_LINES, CRC-32 of "
                                       "each line for lanes 0 to 3, STANDIN_COUNT of lanes 0 to 3")
            expected += [phase, shift, active_lines, frame_lines]
        else:
            comments[len(expected)] = (f"frame {frame}: PHASE, MATTE_SHIFT, CRC-32 of each line for lanes 0 to 3, "
                                       "STANDIN_COUNT of lanes 0 to 3")
            expected += [phase, shift]
        for pixels in rows:
            for lane in range(LANES):
                expected.append(line_crc(pixels[LANE_PIXELS * lane:LANE_PIXELS * (lane + 1)]))
        expected += standin
        vector_lines.append(f"// frame {frame}")
        for words in blocks:
            vector_lines += [f"1{word:012x}" for word in words]
        shape = f"ACTIVE_LINES {active_lines}, FRAME_LINES {frame_lines}, " if formats else ""
        print(f"gen_cases: {name} frame {frame}: {shape}PHASE 0x{phase:02x}, MATTE_SHIFT {shift}, "
              f"stand-ins {standin}, sample lines agree with the spec check")
    comments[len(expected)] = "end mark"
    expected.append(CASE_MAGIC)

    # Write both files with a first line that $readmemh skips
    folder = out_root / name
    folder.mkdir(parents=True, exist_ok=True)
    title = f"// tests/gen_cases.py generated this file (run {name}, GATHER_DEPTH {depth})"
    lines = [title]
    for position, word in enumerate(expected):
        if position in comments:
            lines.append(f"// {comments[position]}")
        lines.append(f"{word:08x}")
    (folder / "expected.hex").write_text("\n".join(lines) + "\n")
    (folder / "vectors.hex").write_text("\n".join([title] + vector_lines) + "\n")

    # Write the pixel file, each line after a word that holds its frame and line number
    if pixel_lines:
        if len(pixel_words) != 1 + len(pixel_lines) * (1 + mci_model.WIDTH):
            raise SystemExit(f"gen_cases: {name} lists a line outside its frames")
        lines = [title, "// number of lines, then each line's frame and line number and its 1920 pixels"]
        lines += [f"{word:08x}" if word > 0xFFFF or position % (1 + mci_model.WIDTH) == 1 else f"{word:04x}"
                  for position, word in enumerate(pixel_words)]
        (folder / "pixels.hex").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the bench's stimulus and expected results")
    parser.add_argument("--depth", type=int, help="GATHER_DEPTH (default: the mci_lane default)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases", help="output folder")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()

    depth = arguments.depth if arguments.depth is not None else rtl_depth()
    names = arguments.runs or list(RUNS)
    for name in names:
        if name not in RUNS:
            raise SystemExit(f"gen_cases: unknown run {name}")
    print(f"gen_cases: GATHER_DEPTH {depth}, writing {', '.join(names)} to {arguments.out}")
    for name in names:
        generate(name, depth, arguments.out)
    print("gen_cases: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
