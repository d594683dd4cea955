"""Block word packing"""

import random

import pytest

import mci_model as model


def test_field_positions():
    assert model.pack_block(0, 0, 0, 0, 255, 0, 0) == 0xFF << 36
    assert model.pack_block(-1, 0, 0, 0, 0, 0, 0) == 0x3FF
    assert model.pack_block(0, -1, 0, 0, 0, 0, 0) == 0xFF << 10
    assert model.pack_block(0, 0, -1, 0, 0, 0, 0) == 0x3FF << 18
    assert model.pack_block(0, 0, 0, -1, 0, 0, 0) == 0xFF << 28
    assert model.pack_block(0, 0, 0, 0, 0, 3, 0) == 3 << 44
    assert model.pack_block(0, 0, 0, 0, 0, 0, 3) == 3 << 46


def test_all_ones_sign_extends():
    assert model.unpack_block((1 << 48) - 1) == dict(
        fg_vx=-1, fg_vy=-1, bg_vx=-1, bg_vy=-1, seed=255, fg_occ=3, bg_occ=3)


def test_round_trip():
    generator = random.Random(5)
    extremes = [dict(fg_vx=-512, fg_vy=-128, bg_vx=511, bg_vy=127, seed=0, fg_occ=0, bg_occ=3),
                dict(fg_vx=511, fg_vy=127, bg_vx=-512, bg_vy=-128, seed=255, fg_occ=3, bg_occ=0)]
    randoms = [dict(fg_vx=generator.randint(-512, 511), fg_vy=generator.randint(-128, 127),
                    bg_vx=generator.randint(-512, 511), bg_vy=generator.randint(-128, 127),
                    seed=generator.randint(0, 255), fg_occ=generator.randint(0, 3),
                    bg_occ=generator.randint(0, 3)) for _ in range(2000)]
    for fields in extremes + randoms:
        word = model.pack_block(**fields)
        assert 0 <= word < 1 << 48
        assert model.unpack_block(word) == fields
        assert model.pack_block(**model.unpack_block(word)) == word


@pytest.mark.parametrize("fields", [
    dict(fg_vx=512, fg_vy=0, bg_vx=0, bg_vy=0, seed=0, fg_occ=0, bg_occ=0),
    dict(fg_vx=0, fg_vy=-129, bg_vx=0, bg_vy=0, seed=0, fg_occ=0, bg_occ=0),
    dict(fg_vx=0, fg_vy=0, bg_vx=0, bg_vy=0, seed=256, fg_occ=0, bg_occ=0),
    dict(fg_vx=0, fg_vy=0, bg_vx=0, bg_vy=0, seed=0, fg_occ=4, bg_occ=0),
])
def test_out_of_range_field_is_refused(fields):
    with pytest.raises(ValueError):
        model.pack_block(**fields)
