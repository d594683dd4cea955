#!/usr/bin/env python3
"""Baraboo-MCI reference model"""

import argparse
import sys
import time

WIDTH = 1920
LANES = 4
LANE_PIXELS = 480
BLOCK = 8
BLOCKS_PER_ROW = 240
LEAD_SLOTS = 4
ROW_PAD = 4
WORD_STRIDE = 1024

DX_MIN = -256
DX_MAX = 239
DY_MIN = -112
DY_MAX = 127
XS_MAX = 16 * (WIDTH - 1)
XC_MAX = 16 * (WIDTH - 2)

PREV = 0
NEXT = 1
FG = 0
BG = 1

FIELDS = (
    ("fg_vx", 0, 10, True),
    ("fg_vy", 10, 8, True),
    ("bg_vx", 18, 10, True),
    ("bg_vy", 28, 8, True),
    ("seed", 36, 8, False),
    ("fg_occ", 44, 2, False),
    ("bg_occ", 46, 2, False),
)


# Block word fields

def unpack_block(word48):
    fields = {}
    for name, low, width, signed in FIELDS:
        value = (word48 >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        fields[name] = value
    return fields


def pack_block(fg_vx, fg_vy, bg_vx, bg_vy, seed, fg_occ, bg_occ):
    values = (fg_vx, fg_vy, bg_vx, bg_vy, seed, fg_occ, bg_occ)
    word = 0
    for (name, low, width, signed), value in zip(FIELDS, values):
        if signed:
            lowest = -(1 << (width - 1))
            highest = (1 << (width - 1)) - 1
        else:
            lowest = 0
            highest = (1 << width) - 1
        if not lowest <= value <= highest:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= (value & ((1 << width) - 1)) << low
    return word


# Source positions and taps

def displacement(vector, phase, frame, lowest, highest):
    if frame == PREV:
        shift = -((phase * vector + 32) >> 6)
    else:
        shift = ((256 - phase) * vector + 32) >> 6
    return min(max(shift, lowest), highest)


def line_taps(vectors, y, phase, frame, active_lines):
    """Per-pixel (xi, fx, e, fc, yi, fy) lists of one layer and frame."""
    xi = [0] * WIDTH
    fx = [0] * WIDTH
    e = [0] * WIDTH
    fc = [0] * WIDTH
    yi = [0] * WIDTH
    fy = [0] * WIDTH
    ys_max = 16 * (active_lines - 1)

    for block, (vx, vy) in enumerate(vectors):
        dx = displacement(vx, phase, frame, DX_MIN, DX_MAX)
        dy = displacement(vy, phase, frame, DY_MIN, DY_MAX)
        ys = min(max(16 * y + dy, 0), ys_max)
        row = ys >> 4
        row_fraction = ys & 15
        for x in range(BLOCK * block, BLOCK * block + BLOCK):
            xs = min(max(16 * x + dx, 0), XS_MAX)
            xc = min(xs, XC_MAX)
            xi[x] = xs >> 4
            fx[x] = xs & 15
            e[x] = (xc >> 5) << 1
            fc[x] = (xc >> 1) & 15
            yi[x] = row
            fy[x] = row_fraction

    return xi, fx, e, fc, yi, fy


# Gather fetch list and read slots

def _gather(firsts, seconds, depth):
    count = len(firsts)
    first_index = [0] * count
    last_index = [0] * count
    size = 0

    # Build the fetch list
    previous_first = previous_second = previous_last = None
    for n in range(count):
        first = firsts[n]
        second = seconds[n]
        if n and first == previous_first and second == previous_second:
            first_index[n] = first_index[n - 1]
            last_index[n] = last_index[n - 1]
        elif n and first == previous_last:
            first_index[n] = last_index[n - 1]
            if second is not None:
                size += 1
            last_index[n] = size - 1
        else:
            first_index[n] = size
            size += 1 if second is None else 2
            last_index[n] = size - 1
        previous_first = first
        previous_second = second
        previous_last = first if second is None else second

    # Walk the read slots
    held_first = [False] * count
    held_second = [False] * count
    fetched = 0
    for slot in range(-LEAD_SLOTS, count):
        if slot >= 0:
            held_first[slot] = first_index[slot] < fetched
            held_second[slot] = last_index[slot] < fetched
        following = slot + 1
        if following <= 0:
            window_start = 0
        elif following >= count:
            window_start = size
        else:
            window_start = first_index[following]
        if fetched < size and fetched < window_start + depth:
            fetched += 1

    return held_first, held_second


def fetch_schedule(word_lists, depth):
    """Hit flags (held_first, held_second) of every pixel of one bank and layer.

    A pixel with a single address reports held_second equal to held_first.
    """
    firsts = []
    seconds = []
    for words in word_lists:
        if len(words) == 1:
            firsts.append(words[0])
            seconds.append(None)
        elif len(words) == 2:
            firsts.append(words[0])
            seconds.append(words[1])
        else:
            raise ValueError(f"a pixel needs 1 or 2 words, got {len(words)}")
    held_first, held_second = _gather(firsts, seconds, depth)
    return list(zip(held_first, held_second))


def lane_word_lists(e, yi, lane, parity):
    """Word addresses (row, word) of the lane's pixels in the bank of one row parity."""
    lists = []
    for x in range(LANE_PIXELS * lane, LANE_PIXELS * (lane + 1)):
        row = yi[x] if (yi[x] & 1) == parity else yi[x] + 1
        word = e[x] >> 2
        if e[x] & 2:
            lists.append(((row, word), (row, word + 1)))
        else:
            lists.append(((row, word),))
    return lists


def _lane_misses(e, yi, lane, parity, depth):
    firsts = []
    seconds = []
    for x in range(LANE_PIXELS * lane, LANE_PIXELS * (lane + 1)):
        row = yi[x] if (yi[x] & 1) == parity else yi[x] + 1
        address = row * WORD_STRIDE + (e[x] >> 2)
        firsts.append(address)
        seconds.append(address + 1 if e[x] & 2 else None)
    held_first, held_second = _gather(firsts, seconds, depth)
    if not all(held_first):
        raise RuntimeError(f"lane {lane} bank parity {parity}: a first word is missing")
    return [not held for held in held_second]


# Matte

def matte_row(seeds, shift):
    if len(seeds) != BLOCKS_PER_ROW:
        raise ValueError(f"expected {BLOCKS_PER_ROW} seeds, got {len(seeds)}")
    if not 0 <= shift <= 7:
        raise ValueError(f"matte shift {shift} is outside 0..7")
    state = seeds[0] << 8
    alpha = []
    states = []
    for seed in seeds:
        target = seed << 8
        for _ in range(BLOCK):
            state += (target - state) >> shift
            states.append(state)
            level = (state + 128) >> 8
            alpha.append(level + (level >> 7))
    return alpha, states


def carry_ins(seeds, shift):
    states = matte_row(seeds, shift)[1]
    carry = [seeds[0] << 8]
    for lane in range(1, LANES):
        carry.append(states[LANE_PIXELS * lane - 1])
    return carry


# Line and frame rendering

def _row_reader(source, cache):
    def read(row):
        data = cache.get(row)
        if data is None:
            data = [source(row, pixel) for pixel in range(WIDTH)]
            if min(data) < 0 or max(data) > 0xFFFF:
                raise ValueError(f"row {row} holds a value outside 16 bits")
            data.extend([0] * ROW_PAD)
            cache[row] = data
        return data
    return read


def _blend_weights(occlusion, phase):
    if occlusion == 1:
        return 256, 0
    if occlusion == 2:
        return 0, 256
    return 256 - phase, phase


def _frame_layer(read, taps, misses, lane):
    """Bilinear result P (luma, chroma) of one frame and layer over one lane."""
    xi, fx, e, fc, yi, fy = taps
    luma = []
    chroma = []
    for n in range(LANE_PIXELS):
        x = LANE_PIXELS * lane + n
        tap = xi[x]
        tap_fraction = fx[x]
        base = e[x]
        pair_fraction = fc[x]
        top = yi[x]
        row_fraction = fy[x]
        cb_cr = x & 1
        vertical_y = 0
        vertical_c = 0

        for row, weight in ((top, 16 - row_fraction), (top + 1, row_fraction)):
            if weight == 0:
                continue
            data = read(row)

            # Substitute the missing second word from the first one
            if misses[row & 1][n]:
                right = data[min(tap + 1, base + 1)] & 255
                far_chroma = data[base + cb_cr] >> 8
            else:
                right = data[tap + 1] & 255
                far_chroma = data[base + 2 + cb_cr] >> 8

            h_y = (data[tap] & 255) * (16 - tap_fraction) + right * tap_fraction
            h_c = (data[base + cb_cr] >> 8) * (16 - pair_fraction) + far_chroma * pair_fraction
            vertical_y += h_y * weight
            vertical_c += h_c * weight

        luma.append((vertical_y + 128) >> 8)
        chroma.append((vertical_c + 128) >> 8)
    return luma, chroma


def _check_settings(phase, shift, active_lines, depth):
    if not 0 <= phase <= 255:
        raise ValueError(f"phase {phase} is outside 0..255")
    if not 0 <= shift <= 7:
        raise ValueError(f"matte shift {shift} is outside 0..7")
    if active_lines % 8 or not 16 <= active_lines <= 1080:
        raise ValueError(f"active_lines {active_lines} is not a multiple of 8 in 16..1080")
    if depth not in (2, 3, 4):
        raise ValueError(f"gather depth {depth} is outside 2..4")


def _render_line(read_prev, read_next, fields, alpha, y, phase, active_lines, depth):
    readers = (read_prev, read_next)
    vectors = (
        [(block["fg_vx"], block["fg_vy"]) for block in fields],
        [(block["bg_vx"], block["bg_vy"]) for block in fields],
    )
    occlusions = (
        [block["fg_occ"] for block in fields],
        [block["bg_occ"] for block in fields],
    )

    # Compute taps for every layer and frame
    taps = [[line_taps(vectors[layer], y, phase, frame, active_lines) for frame in (PREV, NEXT)]
            for layer in (FG, BG)]

    pixels = []
    standin = []
    for lane in range(LANES):
        layer_values = []
        lane_standin = 0
        for layer in (FG, BG):
            results = []
            for frame in (PREV, NEXT):
                frame_taps = taps[layer][frame]
                misses = [_lane_misses(frame_taps[2], frame_taps[4], lane, parity, depth)
                          for parity in (0, 1)]
                lane_standin += sum(misses[0]) + sum(misses[1])
                results.append(_frame_layer(readers[frame], frame_taps, misses, lane))

            # Blend the two frames
            (prev_y, prev_c), (next_y, next_c) = results
            blended_y = []
            blended_c = []
            for n in range(LANE_PIXELS):
                weight_prev, weight_next = _blend_weights(occlusions[layer][(LANE_PIXELS * lane + n) >> 3], phase)
                blended_y.append((prev_y[n] * weight_prev + next_y[n] * weight_next + 128) >> 8)
                blended_c.append((prev_c[n] * weight_prev + next_c[n] * weight_next + 128) >> 8)
            layer_values.append((blended_y, blended_c))

        # Composite foreground over background
        (fg_y, fg_c), (bg_y, bg_c) = layer_values
        for n in range(LANE_PIXELS):
            matte = alpha[LANE_PIXELS * lane + n]
            out_y = (fg_y[n] * matte + bg_y[n] * (256 - matte) + 128) >> 8
            out_c = (fg_c[n] * matte + bg_c[n] * (256 - matte) + 128) >> 8
            pixels.append((out_c << 8) | out_y)
        standin.append(lane_standin)

    return pixels, standin


def _unpack_row(blocks_row):
    if len(blocks_row) != BLOCKS_PER_ROW:
        raise ValueError(f"expected {BLOCKS_PER_ROW} block words, got {len(blocks_row)}")
    return [unpack_block(word) for word in blocks_row]


def render_line(prev, nxt, blocks_row, y, phase, shift, active_lines, depth):
    _check_settings(phase, shift, active_lines, depth)
    if not 0 <= y < active_lines:
        raise ValueError(f"line {y} is outside 0..{active_lines - 1}")
    fields = _unpack_row(blocks_row)
    alpha = matte_row([block["seed"] for block in fields], shift)[0]
    return _render_line(_row_reader(prev, {}), _row_reader(nxt, {}), fields, alpha,
                        y, phase, active_lines, depth)


def render_frame(prev, nxt, blocks, phase, shift, active_lines, depth):
    _check_settings(phase, shift, active_lines, depth)
    if len(blocks) != active_lines // BLOCK:
        raise ValueError(f"expected {active_lines // BLOCK} block rows, got {len(blocks)}")
    read_prev = _row_reader(prev, {})
    read_next = _row_reader(nxt, {})
    rows = []
    totals = [0] * LANES

    for block_row, blocks_row in enumerate(blocks):
        fields = _unpack_row(blocks_row)
        alpha = matte_row([block["seed"] for block in fields], shift)[0]
        for y in range(BLOCK * block_row, BLOCK * block_row + BLOCK):
            pixels, standin = _render_line(read_prev, read_next, fields, alpha,
                                           y, phase, active_lines, depth)
            rows.append(pixels)
            totals = [total + count for total, count in zip(totals, standin)]

    return rows, totals


# Self-test

def _test_picture(salt):
    def pixel(row, x):
        luma = (row * 7 + x * 3 + salt) & 255
        chroma = (row * 5 + x * 11 + 3 * salt) & 255
        return (chroma << 8) | luma
    return pixel


def _selftest():
    failures = 0

    def check(name, condition):
        nonlocal failures
        print(f"  {'pass' if condition else 'FAIL'}  {name}")
        if not condition:
            failures += 1

    print("selftest: block word fields")
    sample = dict(fg_vx=-512, fg_vy=127, bg_vx=511, bg_vy=-128, seed=200, fg_occ=2, bg_occ=3)
    check("pack then unpack", unpack_block(pack_block(**sample)) == sample)

    print("selftest: constant picture")
    flat = lambda row, x: 0x5A3C
    blocks = [[pack_block((7 * b) % 1024 - 512, (b % 256) - 128, 300 - b, 40, (b * 37) & 255, b & 3, (b >> 2) & 3)
               for b in range(BLOCKS_PER_ROW)] for _ in range(2)]
    rows, _ = render_frame(flat, flat, blocks, 77, 3, 16, 2)
    check("every pixel equals the input", all(pixel == 0x5A3C for row in rows for pixel in row))

    print("selftest: block-boundary jump")
    jump = [pack_block(-4 if b == 0 else -60, 0, 0, 0, 255, 0, 0) for b in range(BLOCKS_PER_ROW)]
    counts = {}
    for depth in (2, 3, 4):
        counts[depth] = render_line(_test_picture(1), _test_picture(2), jump, 4, 128, 2, 16, depth)[1]
    check("depth 2 counts two stand-ins in lane 0", counts[2] == [2, 0, 0, 0])
    check("depth 3 and 4 count none", counts[3] == [0] * 4 and counts[4] == [0] * 4)

    print("selftest: matte settling")
    rising = [0] + [255] * (BLOCKS_PER_ROW - 1)
    states = matte_row(rising, 7)[1]
    check("k = 7 rising step reaches 255", (states[-1] + 128) >> 8 == 255)

    print("selftest: 1920 x 24 frame timing")
    blocks = [[pack_block((b * 13) % 200 - 100, (b * 5) % 60 - 30, (b * 7) % 80 - 40, 8, (b * 29) & 255,
                          b % 4, (b + 1) % 4) for b in range(BLOCKS_PER_ROW)] for _ in range(3)]
    for depth in (2, 3, 4):
        start = time.perf_counter()
        _, totals = render_frame(_test_picture(3), _test_picture(9), blocks, 100, 2, 24, depth)
        print(f"  depth {depth}: {time.perf_counter() - start:.2f} s, stand-ins {totals}")

    print(f"selftest: {'passed' if failures == 0 else f'{failures} check(s) failed'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Baraboo-MCI reference model")
    parser.add_argument("--selftest", action="store_true", help="run the internal checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if _selftest() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
