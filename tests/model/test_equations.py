"""Model against a per-pixel reading of the equations"""

import random

import pytest

import mci_model as model
import pixel_reference

ACTIVE_LINES = 24


def picture(salt):
    def pixel(row, x):
        luma = (row * 131 + x * 17 + (x * x) % 251 + salt) & 255
        chroma = (row * 29 + x * 7 + (x * x * x) % 241 + 5 * salt) & 255
        return (chroma << 8) | luma
    return pixel


def jumpy_row(generator):
    words = []
    vectors = [0, 0, 0, 0]
    for _ in range(model.BLOCKS_PER_ROW):
        if generator.random() < 0.4:
            vectors = [generator.randint(-300, 300), generator.randint(-60, 60),
                       generator.randint(-300, 300), generator.randint(-60, 60)]
        if generator.random() < 0.05:
            vectors = [generator.choice([-512, 511]), generator.choice([-128, 127]),
                       generator.choice([-512, 511]), generator.choice([-128, 127])]
        words.append(model.pack_block(*vectors, generator.choice([0, 255, generator.randint(0, 255)]),
                                      generator.randint(0, 3), generator.randint(0, 3)))
    return words


@pytest.mark.parametrize("depth", [2, 3, 4])
@pytest.mark.parametrize("y, phase, shift", [(0, 128, 2), (13, 37, 0), (23, 255, 7)])
def test_line_matches_reference(depth, y, phase, shift):
    generator = random.Random(y * 10 + depth)
    row = jumpy_row(generator)
    got = model.render_line(picture(1), picture(2), row, y, phase, shift, ACTIVE_LINES, depth)
    expected = pixel_reference.render_line(picture(1), picture(2), row, y, phase, shift, ACTIVE_LINES,
                                          model.fetch_schedule, depth)
    mismatches = [x for x in range(model.WIDTH) if got[0][x] != expected[0][x]]
    assert not mismatches, f"{len(mismatches)} pixels differ, first at x {mismatches[0]}"
    assert got[1] == expected[1]
    if depth == 2:
        assert sum(got[1]) > 0
    else:
        assert got[1] == [0, 0, 0, 0]


def test_frame_is_its_lines():
    generator = random.Random(3)
    blocks = [jumpy_row(generator) for _ in range(ACTIVE_LINES // 8)]
    rows, totals = model.render_frame(picture(4), picture(5), blocks, 90, 4, ACTIVE_LINES, 2)
    assert len(rows) == ACTIVE_LINES

    summed = [0, 0, 0, 0]
    for y in range(ACTIVE_LINES):
        pixels, standin = model.render_line(picture(4), picture(5), blocks[y >> 3], y, 90, 4, ACTIVE_LINES, 2)
        assert rows[y] == pixels, f"line {y}"
        summed = [total + count for total, count in zip(summed, standin)]
    assert totals == summed


@pytest.mark.parametrize("arguments", [
    dict(phase=256), dict(shift=8), dict(active_lines=20), dict(active_lines=1088), dict(depth=1), dict(depth=5),
])
def test_bad_settings_are_refused(arguments):
    settings = dict(phase=0, shift=0, active_lines=16, depth=2)
    settings.update(arguments)
    row = [0] * model.BLOCKS_PER_ROW
    with pytest.raises(ValueError):
        model.render_line(picture(0), picture(0), row, 0, settings["phase"], settings["shift"],
                          settings["active_lines"], settings["depth"])
