#!/usr/bin/env python3
# Hand-worked checks of the reference model. Runs under pytest or as a plain script.

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import rop_model as model  # noqa: E402
from rop_model import Quad  # noqa: E402

FULL = 0xFFFF
COLOR = 0xFF80_4001
HALF_COLOR = 0x8040_2000  # each channel of COLOR times 129, shifted right by 8


def counts_word(*counts):
    return sum(count << 4 * sample for sample, count in enumerate(counts))


def quad_at(tile, position, coverage, **fields):
    tile_x, tile_y = tile
    return Quad(coverage=coverage, qx=tile_x * 8 + position % 8, qy=tile_y * 8 + position // 8, **fields)


# blend

def test_blend_wraps_modulo_16():
    word = counts_word(15, 0, 7)
    assert model.blend(word, 0b011, sign=0, mode=0) == counts_word(0, 1, 7)
    assert model.blend(word, 0b011, sign=1, mode=0) == counts_word(14, 15, 7)


def test_or_mode_clears_upper_bits():
    assert model.blend(0xABCD_0000_0000_00F0, 0x0F01, sign=1, mode=1) == 0x0FF1


# resolve

def check_fill_rules(covered_samples):
    word = counts_word(2, 1, 0, 3, 15)
    assert covered_samples(word, mode=0, fill=0) == 4
    assert covered_samples(word, mode=0, fill=1) == 3
    # OR mode sees the raw low 16 bits: 0x3012 has four bits set
    assert covered_samples(word, mode=1, fill=0) == 4
    assert covered_samples(word, mode=1, fill=1) == 4


def test_fill_rules():
    check_fill_rules(model.covered_samples)


def test_coverage_and_scaling_end_points():
    assert model.resolve_pixel(0, COLOR, mode=1, fill=0) == 0
    assert model.resolve_pixel(FULL, COLOR, mode=1, fill=0) == COLOR
    assert model.resolve_pixel(0x00FF, COLOR, mode=1, fill=0) == HALF_COLOR
    assert model.coverage(15) == 240
    assert model.coverage(16) == 255


# slice beats

def test_beat_order_and_skipped_groups():
    # Quad (row 0, column 5) and quad (row 3, column 0) are written, so only
    # groups 1, 3 (rows 0 and 1, right half) and 12, 14 (rows 6 and 7, left half) go out.
    tile = (3, 9)
    mixed = FULL | 0 << 16 | 0x00FF << 32 | FULL << 48
    quads = [
        quad_at(tile, 5, mixed, color=COLOR),
        quad_at(tile, 24, FULL << 48, color=COLOR, tag=0x55, last=1),
    ]
    beats = model.run_slice(quads)

    assert [beat.header for beat in beats] == [1] + [0] * 16
    assert (beats[0].data >> 54) & 63 == 4
    assert [beat.group for beat in beats[1::4]] == [1, 3, 12, 14]
    assert [beat.data for beat in beats[1:5]] == [0, COLOR, 0, 0]
    assert [beat.data for beat in beats[5:9]] == [0, HALF_COLOR | COLOR << 32, 0, 0]
    assert [beat.data for beat in beats[9:13]] == [0, 0, 0, 0]
    assert [beat.data for beat in beats[13:17]] == [COLOR << 32, 0, 0, 0]


def test_header_layout():
    # one written quad gives two 8-pixel groups, so bits 59:54 hold 2
    quad = quad_at((2047, 2047), 63, 0, tag=0xFFFF_FFFF, last=1)
    assert model.run_slice([quad])[0] == model.PixelBeat(1, 0, 0x00BF_FFFF_FFFF_FFFF)

    quad = quad_at((1, 2), 0, 0, tag=0x1234_5678, last=1)
    assert model.run_slice([quad])[0].data == 0x0080_1001_1234_5678


def header_groups(beat):
    assert beat.header == 1
    assert beat.data >> 60 == 0
    return (beat.data >> 54) & 63


def test_header_group_count():
    # Sparse tile: positions 0 and 1 share the group of quad row 0, left half.
    # Position 9 is quad row 1, left half, and 36 is quad row 4, right half.
    tile = (5, 7)
    quads = [quad_at(tile, position, 0) for position in (0, 1, 9)]
    quads.append(quad_at(tile, 36, FULL, last=1))
    beats = model.run_slice(quads)
    assert header_groups(beats[0]) == 6
    assert len(beats) == 1 + 4 * 6

    # every position written gives the largest count, 32
    quads = [quad_at(tile, position, FULL) for position in range(64)]
    quads[-1] = quad_at(tile, 63, FULL, last=1)
    beats = model.run_slice(quads)
    assert header_groups(beats[0]) == 32
    assert len(beats) == 1 + 4 * 32

    # each pass of one tile counts its own groups
    quads = [quad_at(tile, 0, FULL, last=1), quad_at(tile, 7, FULL), quad_at(tile, 56, FULL, last=1)]
    headers = [header_groups(beat) for beat in model.run_slice(quads) if beat.header]
    assert headers == [2, 4]


def test_resolve_uses_closing_quad():
    tile = (0, 0)
    quads = [
        quad_at(tile, 0, 0x00FF, color=0x1111_1111, tag=1),
        quad_at(tile, 0, FULL, color=0x1111_1111, tag=1),
        quad_at(tile, 0, 0, color=COLOR, tag=2, fill=1, last=1),
    ]
    beats = model.run_slice(quads)
    assert beats[0].data & 0xFFFF_FFFF == 2
    # counts of 2 on samples 0 to 7 and 1 on 8 to 15: even-odd covers 8, so cov = 128
    assert beats[1].data == HALF_COLOR


def test_two_passes_of_one_tile():
    # each pass starts from zero, so the second pass does not see the first
    tile = (6, 6)
    quads = [
        quad_at(tile, 0, FULL, fill=1),
        quad_at(tile, 0, FULL, fill=1, color=COLOR, tag=1, last=1),
        quad_at(tile, 0, FULL, fill=1, color=COLOR, tag=2, last=1),
    ]
    beats = model.run_slice(quads)
    headers = [beat.data & 0xFFFF_FFFF for beat in beats if beat.header]
    assert headers == [1, 2]
    assert beats[1].data == 0
    assert beats[10].data == COLOR


def test_fifth_open_pass_stalls():
    quads = [quad_at((tile, 0), 0, 0) for tile in range(5)]
    try:
        model.run_slice(quads)
    except model.StallError:
        return
    raise AssertionError("five open passes were accepted")


# top

def test_steering_row_and_column():
    assert model.steer(0, 1) == 2
    assert model.steer(0, 2) == 4
    assert model.steer(0, 4) == 1
    assert model.steer(5, 0) == 5
    assert sorted(model.steer(x, 13) for x in range(16, 24)) == list(range(8))
    assert sorted(model.steer(9, y) for y in range(40, 48)) == list(range(8))
    assert len({model.steer(x, y) for x in (6, 7) for y in (2, 3)}) == 4


def test_row_of_tiles_on_write_back():
    quads = [quad_at((x, 0), 0, FULL, color=COLOR, tag=x, last=1) for x in range(8)]
    wb0, wb1 = model.run_top([quads, [], [], []])
    assert sorted(beat.tag for beat in wb0) == [0, 0, 1, 1, 2, 2, 3, 3]
    assert sorted(beat.tag for beat in wb1) == [4, 4, 5, 5, 6, 6, 7, 7]
    assert wb1[0] == model.WritebackBeat(4 << 5, 4, COLOR)
    assert wb1[1] == model.WritebackBeat(4 << 5 | 2, 4, 0)


def test_column_of_tiles_on_write_back():
    quads = [quad_at((2047, y), 63, FULL, tag=y, last=1) for y in range(2040, 2048)]
    wb0, wb1 = model.run_top([[], [], quads, []])
    tiles = [beat.addr >> 5 for beat in wb0 + wb1]
    assert sorted(tiles) == sorted(y << 11 | 2047 for y in range(2040, 2048) for _ in range(2))
    assert max(beat.addr for beat in wb0 + wb1) == (1 << 27) - 1


def test_two_passes_of_one_tile_on_write_back():
    tile = (100, 200)
    quads = [quad_at(tile, 9, FULL, tag=1, last=1), quad_at(tile, 9, FULL, tag=2, last=1)]
    wb0, wb1 = model.run_top([[], quads, [], []])
    beats = wb0 + wb1
    assert [beat.tag for beat in beats] == [1, 1, 2, 2]
    assert [beat.addr & 31 for beat in beats] == [4, 6, 4, 6]


def test_packet_round_trip():
    quad = Quad(coverage=1, color=2, tag=3, qx=0x3FFF, qy=0x2001, sign=1, mode=0, fill=1, last=1)
    packet = quad.pack()
    assert packet >> 159 == 1
    assert (packet >> 156) & 0xF == 0b1101
    assert (packet >> 128) & 0x0FFF_FFFF == 0x2001 << 14 | 0x3FFF
    assert Quad.unpack(packet) == quad


# the checks catch a wrong model

def test_fill_check_rejects_wrong_rule():
    def nonzero_only(word, mode, fill):
        return model.covered_samples(word, mode, 0)

    try:
        check_fill_rules(nonzero_only)
    except AssertionError:
        return
    raise AssertionError("the fill rule check passed a model without even-odd")


if __name__ == "__main__":
    failures = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)
