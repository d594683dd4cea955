"""Per-pixel reading of the pixel equations"""

WIDTH = 1920
LANE_PIXELS = 480


def clamp(value, lowest, highest):
    return max(lowest, min(highest, value))


def field(word, low, width, signed):
    value = (word >> low) & ((1 << width) - 1)
    if signed and value >= 1 << (width - 1):
        value -= 1 << width
    return value


def block_fields(word):
    return {
        "fg": (field(word, 0, 10, True), field(word, 10, 8, True), field(word, 44, 2, False)),
        "bg": (field(word, 18, 10, True), field(word, 28, 8, True), field(word, 46, 2, False)),
        "seed": field(word, 36, 8, False),
    }


def position(x, y, vx, vy, phase, frame, active_lines):
    if frame == "prev":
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
    return {"xi": xs >> 4, "fx": xs & 15, "e": 2 * (xc >> 5), "fc": (xc >> 1) & 15,
            "yi": ys >> 4, "fy": ys & 15}


def bank_words(pos, parity):
    row = pos["yi"] if pos["yi"] % 2 == parity else pos["yi"] + 1
    word = pos["e"] // 4
    if pos["e"] % 4 == 0:
        return [(row, word)]
    return [(row, word), (row, word + 1)]


def bilinear(picture, x, pos, missing_rows):
    e = pos["e"]
    cb_cr = x & 1

    def sample(row, pixel):
        if row in missing_rows and pixel in (e + 2, e + 3):
            luma = sample(row, e + 1) & 255
            chroma = sample(row, pixel - 2) >> 8
            return (chroma << 8) | luma
        if 0 <= pixel < WIDTH:
            return picture(row, pixel)
        return 0

    vertical_y = 0
    vertical_c = 0
    for row, weight in ((pos["yi"], 16 - pos["fy"]), (pos["yi"] + 1, pos["fy"])):
        if weight == 0:
            continue
        h_y = (sample(row, pos["xi"]) & 255) * (16 - pos["fx"]) + (sample(row, pos["xi"] + 1) & 255) * pos["fx"]
        h_c = (sample(row, e + cb_cr) >> 8) * (16 - pos["fc"]) + (sample(row, e + 2 + cb_cr) >> 8) * pos["fc"]
        vertical_y += h_y * weight
        vertical_c += h_c * weight
    return (vertical_y + 128) >> 8, (vertical_c + 128) >> 8


def matte(seeds, shift):
    state = seeds[0] << 8
    alphas = []
    for x in range(WIDTH):
        state = state + (((seeds[x >> 3] << 8) - state) >> shift)
        level = (state + 128) >> 8
        alphas.append(level + (level >> 7))
    return alphas


def weights(occlusion, phase):
    return {0: (256 - phase, phase), 1: (256, 0), 2: (0, 256), 3: (256 - phase, phase)}[occlusion]


def render_line(prev, nxt, blocks_row, y, phase, shift, active_lines, fetch_schedule, depth):
    """Line pixels and per-lane stand-in counts, the gather hits taken from fetch_schedule."""
    fields = [block_fields(word) for word in blocks_row]
    pictures = {"prev": prev, "next": nxt}
    alphas = matte([block["seed"] for block in fields], shift)
    positions = {}
    for layer in ("fg", "bg"):
        for frame in ("prev", "next"):
            positions[layer, frame] = [
                position(x, y, fields[x >> 3][layer][0], fields[x >> 3][layer][1], phase, frame, active_lines)
                for x in range(WIDTH)]

    # Find the missing second words lane by lane
    missing = {}
    standin = [0, 0, 0, 0]
    for lane in range(4):
        pixels = range(LANE_PIXELS * lane, LANE_PIXELS * (lane + 1))
        for key, line_positions in positions.items():
            for parity in (0, 1):
                lists = [bank_words(line_positions[x], parity) for x in pixels]
                hits = fetch_schedule(lists, depth)
                for x, words, (held_first, held_second) in zip(pixels, lists, hits):
                    assert held_first
                    if len(words) == 2 and not held_second:
                        missing.setdefault((key, x), set()).add(words[0][0])
                        standin[lane] += 1

    # Blend and composite
    out = []
    for x in range(WIDTH):
        layers = []
        for layer in ("fg", "bg"):
            values = {frame: bilinear(pictures[frame], x, positions[layer, frame][x],
                                      missing.get(((layer, frame), x), set()))
                      for frame in ("prev", "next")}
            weight_prev, weight_next = weights(fields[x >> 3][layer][2], phase)
            layers.append([(values["prev"][i] * weight_prev + values["next"][i] * weight_next + 128) >> 8
                           for i in (0, 1)])
        alpha = alphas[x]
        luma, chroma = [(layers[0][i] * alpha + layers[1][i] * (256 - alpha) + 128) >> 8 for i in (0, 1)]
        out.append((chroma << 8) | luma)
    return out, standin
