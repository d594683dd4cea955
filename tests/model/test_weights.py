"""Weight sums"""

import random

import pytest

import mci_model as model


def random_row(generator, extremes=True):
    words = []
    for _ in range(model.BLOCKS_PER_ROW):
        if extremes and generator.random() < 0.2:
            vectors = (generator.choice([-512, 511]), generator.choice([-128, 127]),
                       generator.choice([-512, 511]), generator.choice([-128, 127]))
        else:
            vectors = (generator.randint(-200, 200), generator.randint(-40, 40),
                       generator.randint(-200, 200), generator.randint(-40, 40))
        words.append(model.pack_block(*vectors, generator.randint(0, 255),
                                      generator.randint(0, 3), generator.randint(0, 3)))
    return words


@pytest.mark.parametrize("value", [0x0000, 0xFFFF, 0x80FF, 0x5A3C])
def test_constant_picture_is_unchanged(value):
    generator = random.Random(value)
    flat = lambda row, pixel: value
    for depth in (2, 3, 4):
        for y in (0, 5, 12, 15):
            phase = generator.choice([0, 1, 128, 255, generator.randint(0, 255)])
            shift = generator.randint(0, 7)
            pixels = model.render_line(flat, flat, random_row(generator), y, phase, shift, 16, depth)[0]
            assert pixels == [value] * model.WIDTH, f"depth {depth} y {y} phase {phase} shift {shift}"


def test_constant_frame_is_unchanged():
    generator = random.Random(7)
    flat = lambda row, pixel: 0xC3A5
    blocks = [random_row(generator) for _ in range(2)]
    rows, _ = model.render_frame(flat, flat, blocks, 200, 5, 16, 2)
    assert len(rows) == 16
    assert all(row == [0xC3A5] * model.WIDTH for row in rows)


@pytest.mark.parametrize("phase", [0, 64, 128, 255])
def test_two_constant_frames_blend_by_occlusion(phase):
    generator = random.Random(phase)
    prev_value = (0x30 << 8) | 0xE0
    next_value = (0xD0 << 8) | 0x10
    row = random_row(generator)
    seeds = [model.unpack_block(word)["seed"] for word in row]
    alpha = model.matte_row(seeds, 3)[0]
    pixels = model.render_line(lambda r, p: prev_value, lambda r, p: next_value, row, 8, phase, 3, 16, 2)[0]

    def blend(occlusion, shift):
        weight_prev, weight_next = {1: (256, 0), 2: (0, 256)}.get(occlusion, (256 - phase, phase))
        return (((prev_value >> shift) & 255) * weight_prev + ((next_value >> shift) & 255) * weight_next + 128) >> 8

    for x in range(model.WIDTH):
        fields = model.unpack_block(row[x >> 3])
        expected = 0
        for shift in (0, 8):
            foreground = blend(fields["fg_occ"], shift)
            background = blend(fields["bg_occ"], shift)
            expected |= ((foreground * alpha[x] + background * (256 - alpha[x]) + 128) >> 8) << shift
        assert pixels[x] == expected, f"x {x}"
