"""Gather schedule and stand-ins"""

import random

import pytest

import mci_model as model

ACTIVE_LINES = 16
LINE = 4
PHASE = 128


def luma(pixel):
    return (pixel * 10 + 3) & 255


def chroma(pixel):
    return (pixel * 23 + 40) & 255


def picture(row, pixel):
    return (chroma(pixel) << 8) | luma(pixel)


def jump_row():
    # Foreground moves +0.5 pixel in block 0 and +7.5 pixels after it, seen from the previous frame
    return [model.pack_block(-4 if block == 0 else -60, 0, 0, 0, 255, 1, 0)
            for block in range(model.BLOCKS_PER_ROW)]


def test_jump_displacements():
    assert model.displacement(-4, PHASE, model.PREV, model.DX_MIN, model.DX_MAX) == 8
    assert model.displacement(-60, PHASE, model.PREV, model.DX_MIN, model.DX_MAX) == 120


def test_jump_words_share_none():
    vectors = [(-4, 0)] + [(-60, 0)] * (model.BLOCKS_PER_ROW - 1)
    taps = model.line_taps(vectors, LINE, PHASE, model.PREV, ACTIVE_LINES)
    lists = model.lane_word_lists(taps[2], taps[4], 0, LINE & 1)
    assert lists[7] == ((LINE, 1), (LINE, 2))
    assert lists[8] == ((LINE, 3), (LINE, 4))


@pytest.mark.parametrize("depth, pixel_8", [(2, (True, False)), (3, (True, True)), (4, (True, True))])
def test_jump_schedule(depth, pixel_8):
    vectors = [(-4, 0)] + [(-60, 0)] * (model.BLOCKS_PER_ROW - 1)
    taps = model.line_taps(vectors, LINE, PHASE, model.PREV, ACTIVE_LINES)
    for parity in (0, 1):
        hits = model.fetch_schedule(model.lane_word_lists(taps[2], taps[4], 0, parity), depth)
        assert hits[8] == pixel_8
        assert all(hit == (True, True) for n, hit in enumerate(hits) if n != 8)


def test_depth_2_uses_stand_ins_on_the_jump():
    lines = {depth: model.render_line(picture, picture, jump_row(), LINE, PHASE, 3, ACTIVE_LINES, depth)
             for depth in (2, 3, 4)}

    # Expect one event in each previous-frame foreground bank of lane 0
    assert lines[2][1] == [2, 0, 0, 0]
    assert lines[3][1] == [0, 0, 0, 0]
    assert lines[4][1] == [0, 0, 0, 0]

    # Pixel 8 sits at xs = 248 (fx = 8, e = 14, fc = 12)
    exact = (((chroma(14) * 4 + chroma(16) * 12) * 16 + 128) >> 8) << 8 | (
        ((luma(15) * 8 + luma(16) * 8) * 16 + 128) >> 8)
    standin = (chroma(14) << 8) | luma(15)
    assert exact != standin
    assert lines[3][0][8] == exact
    assert lines[4][0][8] == exact
    assert lines[2][0][8] == standin

    differing = [x for x in range(model.WIDTH) if lines[2][0][x] != lines[3][0][x]]
    assert differing == [8]
    assert lines[3][0] == lines[4][0]


def test_misses_only_on_block_starts():
    generator = random.Random(11)
    misses = {2: 0, 3: 0, 4: 0}
    for _ in range(20):
        active_lines = generator.choice([16, 1080])
        y = generator.randrange(active_lines)
        vectors = []
        vector = (0, 0)
        for _ in range(model.BLOCKS_PER_ROW):
            if generator.random() < 0.5:
                vector = (generator.randint(-512, 511), generator.randint(-128, 127))
            vectors.append(vector)
        for frame in (model.PREV, model.NEXT):
            taps = model.line_taps(vectors, y, generator.randint(0, 255), frame, active_lines)
            for lane in range(model.LANES):
                for parity in (0, 1):
                    lists = model.lane_word_lists(taps[2], taps[4], lane, parity)
                    for depth in (2, 3, 4):
                        for n, (held_first, held_second) in enumerate(model.fetch_schedule(lists, depth)):
                            assert held_first
                            if not held_second:
                                assert n % 8 == 0
                                misses[depth] += 1
    assert misses[2] > 0
    assert misses[3] == 0 and misses[4] == 0


def test_hand_worked_schedule():
    # Words 0 0 01 01 1 1 12 12 then a jump to 34
    lists = [(0,), (0,), (0, 1), (0, 1), (1,), (1,), (1, 2), (1, 2), (3, 4), (3, 4)]
    assert model.fetch_schedule(lists, 2) == [(True, True)] * 8 + [(True, False), (True, True)]
    assert model.fetch_schedule(lists, 3) == [(True, True)] * 10


def test_depth_1_can_miss_a_first_word():
    lists = [(0, 1), (2,), (3,)]
    assert model.fetch_schedule(lists, 1) == [(True, False), (False, False), (False, False)]


def test_bad_word_list_is_refused():
    with pytest.raises(ValueError):
        model.fetch_schedule([(0, 1, 2)], 2)
