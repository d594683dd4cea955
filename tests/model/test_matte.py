"""Matte recursion and lane carry-ins"""

import random

import pytest

import mci_model as model

BLOCKS = model.BLOCKS_PER_ROW


def rounded(state):
    return (state + 128) >> 8


@pytest.mark.parametrize("shift", [3, 7])
def test_rising_step_settles_on_seed(shift):
    alpha, states = model.matte_row([0] + [255] * (BLOCKS - 1), shift)
    assert alpha[0] == 0
    assert rounded(states[-1]) == 255
    assert alpha[-1] == 256


@pytest.mark.parametrize("shift", [3, 7])
def test_falling_step_settles_on_zero(shift):
    alpha, states = model.matte_row([255] + [0] * (BLOCKS - 1), shift)
    assert alpha[0] == 256
    assert states[-1] == 0
    assert alpha[-1] == 0


def test_shift_4_needs_eight_fraction_bits():
    seeds = [0] + [255] * (BLOCKS - 1)
    states = model.matte_row(seeds, 4)[1]
    assert rounded(states[-1]) == 255

    # Check that a 4-bit fraction would stall one code short
    state = 0
    for x in range(model.WIDTH):
        state += ((seeds[x >> 3] << 4) - state) >> 4
    assert (state + 8) >> 4 == 254


@pytest.mark.parametrize("seed, alpha", [(0, 0), (1, 1), (127, 127), (128, 129), (200, 201), (255, 256)])
def test_constant_seed_gives_its_alpha(seed, alpha):
    alphas, states = model.matte_row([seed] * BLOCKS, 2)
    assert set(alphas) == {alpha}
    assert set(states) == {seed << 8}


@pytest.mark.parametrize("shift", range(8))
def test_carry_ins_make_the_row_seamless(shift):
    generator = random.Random(shift)
    seeds = [generator.choice([0, 255, generator.randint(0, 255)]) for _ in range(BLOCKS)]
    alpha, states = model.matte_row(seeds, shift)
    carry = model.carry_ins(seeds, shift)
    assert carry[0] == seeds[0] << 8
    assert carry[1:] == [states[479], states[959], states[1439]]

    # Run each lane from its carry-in alone
    for lane in range(model.LANES):
        state = carry[lane]
        for x in range(480 * lane, 480 * lane + 480):
            state += ((seeds[x >> 3] << 8) - state) >> shift
            level = rounded(state)
            assert state == states[x], f"lane {lane} pixel {x}"
            assert level + (level >> 7) == alpha[x], f"lane {lane} pixel {x}"


def test_lane_restart_without_carry_would_show_seams():
    seeds = [0] * 60 + [255] * 60 + [0] * 60 + [255] * 60
    states = model.matte_row(seeds, 7)[1]
    carry = model.carry_ins(seeds, 7)
    for lane in range(1, model.LANES):
        assert carry[lane] != seeds[60 * lane] << 8
        assert carry[lane] == states[480 * lane - 1]
