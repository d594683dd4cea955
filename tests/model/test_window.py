"""Reads stay inside the window"""

import pytest

import mci_model as model

EDGE_VECTORS = [(-512, 0), (511, 0), (0, -128), (0, 127), (-512, -128), (511, 127), (-512, 127), (511, -128)]
PHASES = [0, 1, 128, 255]


def edge_lines(active_lines):
    return sorted({0, 1, 7, 8, active_lines // 2, active_lines - 9, active_lines - 8, active_lines - 1})


def check_line(vectors, y, phase, frame, active_lines):
    xi, fx, e, fc, yi, fy = model.line_taps(vectors, y, phase, frame, active_lines)
    first_row = y - 7
    last_row = y + 8
    for x in range(model.WIDTH):
        lane = x // model.LANE_PIXELS
        lowest = 480 * lane - 16
        highest = 480 * lane + 495
        where = f"x {x} y {y} phase {phase} frame {frame}"

        # Check the four pixels and the taps inside them
        assert lowest <= e[x] and e[x] + 3 <= highest, where
        assert -16 <= e[x] and e[x] + 3 <= 1935, where
        assert e[x] <= xi[x] <= e[x] + 1, where
        assert fx[x] == 0 or xi[x] + 1 <= 1919, where
        assert fc[x] == 0 or e[x] + 3 <= 1919, where

        # Check both rows, the lower one only when it has weight
        assert max(0, first_row) <= yi[x] <= min(active_lines - 1, last_row), where
        assert yi[x] + 1 <= last_row, where
        assert fy[x] == 0 or yi[x] + 1 <= active_lines - 1, where

    for lane in range(model.LANES):
        for parity in (0, 1):
            for words in model.lane_word_lists(e, yi, lane, parity):
                for row, word in words:
                    assert first_row <= row <= last_row
                    assert 120 * lane - 4 <= word <= 120 * lane + 123


@pytest.mark.parametrize("active_lines", [16, 1080])
@pytest.mark.parametrize("vector", EDGE_VECTORS)
def test_edge_vectors_stay_in_window(vector, active_lines):
    vectors = [vector] * model.BLOCKS_PER_ROW
    for y in edge_lines(active_lines):
        for phase in PHASES:
            for frame in (model.PREV, model.NEXT):
                check_line(vectors, y, phase, frame, active_lines)


def test_mixed_edge_vectors_stay_in_window():
    vectors = [EDGE_VECTORS[block % len(EDGE_VECTORS)] for block in range(model.BLOCKS_PER_ROW)]
    for y in edge_lines(24):
        for frame in (model.PREV, model.NEXT):
            check_line(vectors, y, 255, frame, 24)


@pytest.mark.parametrize("y", [0, 3, 12, 15])
def test_render_asks_only_for_window_rows(y):
    active_lines = 16
    asked = set()

    def picture(row, pixel):
        asked.add((row, pixel))
        return (row * 9 + pixel) & 0xFFFF

    row = [model.pack_block(*EDGE_VECTORS[block % 8], *EDGE_VECTORS[(block + 3) % 8], 128, 0, 0)
           for block in range(model.BLOCKS_PER_ROW)]
    for phase in (0, 255):
        model.render_line(picture, picture, row, y, phase, 2, active_lines, 2)
    rows = {row for row, _ in asked}
    pixels = {pixel for _, pixel in asked}
    assert rows
    assert min(rows) >= max(0, y - 7)
    assert max(rows) <= min(active_lines - 1, y + 8)
    assert min(pixels) >= 0 and max(pixels) <= 1919
