#!/usr/bin/env python3
# Generates every test case under tests/cases/ from the reference model. The files
# there are written only by this script, with fixed seeds, so rerun it instead of
# editing them: `python3 tests/gen_cases.py` from the project root.

import random
import shutil
import sys
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from rop_model import SLICES, Quad, open_passes, run_slice, run_top, steer  # noqa: E402

CASES = ROOT / "tests" / "cases"
STREAMS = 4
TILE_POSITIONS = range(64)
LARGEST = 2047


# stimulus building blocks

def tiles_of_slice(target, count, origin):
    tiles = []
    origin_x, origin_y = origin
    tile_y = origin_y
    while len(tiles) < count:
        for tile_x in range(origin_x, origin_x + 32):
            if steer(tile_x, tile_y) == target and len(tiles) < count:
                tiles.append((tile_x, tile_y))
        tile_y += 1
    return tiles


def corner_tiles(target):
    # tiles of one slice nearest to (2047, 2047), largest first
    tiles = [(x, y) for x in range(LARGEST - 7, LARGEST + 1) for y in range(LARGEST - 7, LARGEST + 1)]
    tiles = [tile for tile in tiles if steer(*tile) == target]
    return sorted(tiles, key=lambda tile: (-(tile[0] + tile[1]), -tile[1]))


def pixel_mask(rng):
    kind = rng.random()
    if kind < 0.12:
        return 0
    if kind < 0.3:
        return 0xFFFF
    if kind < 0.45:
        return 0xFFFF & ~(1 << rng.randrange(16))
    return rng.getrandbits(16)


def quad_coverage(rng):
    return sum(pixel_mask(rng) << 16 * pixel for pixel in range(4))


def make_quad(rng, tile, position, paint, **fields):
    tile_x, tile_y = tile
    values = {
        "coverage": quad_coverage(rng),
        "sign": rng.getrandbits(1),
        "qx": tile_x * 8 + position % 8,
        "qy": tile_y * 8 + position // 8,
    }
    values.update(paint)
    values.update(fields)
    return Quad(**values)


def random_paint(rng, mode=None, fill=None):
    return {
        "color": rng.getrandbits(32),
        "tag": rng.getrandbits(32),
        "mode": rng.getrandbits(1) if mode is None else mode,
        "fill": rng.getrandbits(1) if fill is None else fill,
    }


def close(quads):
    quads[-1] = replace(quads[-1], last=1)
    return quads


def layered_pass(rng, tile, layers, mode=0, fill=0):
    # Each quad row is swept forward and then backward, so a position is hit
    # again after 1 to 15 quads, as the edges of a stencil pass do.
    paint = random_paint(rng, mode, fill)
    quads = []
    for quad_row in range(8):
        for layer in range(layers):
            columns = range(8) if layer % 2 == 0 else range(7, -1, -1)
            for column in columns:
                quads.append(make_quad(rng, tile, quad_row * 8 + column, paint))
    return close(quads)


def positions_pass(rng, tile, positions, paint=None, mixed=False):
    # A mixed pass paints every quad on its own, in the mode of the pass.
    paint = paint or random_paint(rng)
    quads = []
    for position in positions:
        fields = {}
        if mixed:
            fields["color"] = rng.getrandbits(32)
            fields["tag"] = rng.getrandbits(32)
        quads.append(make_quad(rng, tile, position, paint, **fields))
    return close(quads)


def sparse_positions(rng, count):
    return [rng.choice(TILE_POSITIONS) for _ in range(count)]


def back_to_back(passes):
    return [(0, quad) for quads in passes for quad in quads]


def random_gap(rng):
    kind = rng.random()
    if kind < 0.7:
        return 0
    if kind < 0.95:
        return rng.randint(1, 8)
    return rng.randint(20, 60)


# case files

def write_lines(path, width, values):
    digits = width // 4
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def stimulus(items):
    return [gap << 160 | quad.pack() for gap, quad in items]


def mixed_mode_tiles(quads):
    # every quad of a pass must carry the mode of its first quad
    modes = {}
    tiles = []
    for quad in quads:
        if modes.setdefault(quad.tile, quad.mode) != quad.mode and quad.tile not in tiles:
            tiles.append(quad.tile)
        if quad.last:
            del modes[quad.tile]
    return tiles


def new_folder(name):
    folder = CASES / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def write_slice_case(name, items):
    quads = [quad for _, quad in items]
    if open_passes([quads]) != [[]]:
        raise ValueError(f"slice_{name} leaves a pass open")
    if mixed_mode_tiles(quads):
        raise ValueError(f"slice_{name} mixes modes in a pass on tiles {mixed_mode_tiles(quads)}")
    beats = run_slice(quads)

    folder = new_folder(f"slice_{name}")
    write_lines(folder / "counts.hex", 32, [len(quads), len(beats)])
    write_lines(folder / "quad.hex", 168, stimulus(items))
    write_lines(folder / "pix.hex", 72, [beat.header << 70 | beat.group << 64 | beat.data for beat in beats])

    headers = sum(beat.header for beat in beats)
    print(f"slice_{name:<15} quads {len(quads):5}  beats {len(beats):5}  tiles {headers}")


def write_top_case(name, streams):
    streams = streams + [[] for _ in range(STREAMS - len(streams))]
    quads = [[quad for _, quad in items] for items in streams]
    gaps = [[gap for gap, _ in items] for items in streams]
    if any(open_passes(quads)):
        raise ValueError(f"top_{name} leaves a pass open")
    for stream, items in enumerate(quads):
        if mixed_mode_tiles(items):
            raise ValueError(f"top_{name} mixes modes in a pass of stream {stream} on tiles {mixed_mode_tiles(items)}")
    writeback = run_top(quads, gaps)

    folder = new_folder(f"top_{name}")
    counts = [len(items) for items in quads] + [len(beats) for beats in writeback]
    write_lines(folder / "counts.hex", 32, counts)
    for stream, items in enumerate(streams):
        write_lines(folder / f"quad{stream}.hex", 168, stimulus(items))
    for port, beats in enumerate(writeback):
        write_lines(folder / f"wb{port}.hex", 320, [beat.addr << 288 | beat.tag << 256 | beat.data for beat in beats])

    print(f"top_{name:<17} quads {' '.join(f'{count:5}' for count in counts[:4])}"
          f"  beats {counts[4]:5} {counts[5]:5}")


# slice cases

def slice_workload_tiles():
    return tiles_of_slice(0, 24, (40, 24))


def slice_workload():
    # At two layers a tile outlasts its intake by one output cycle, so every fourth
    # tile takes a third layer, as where two edges of the path overlap. Resolve then
    # keeps up on a slice that keeps blends and resolve reads on different halves,
    # and a wrong half choice shows as an intake stall in the steady window.
    rng = random.Random(101)
    passes = [layered_pass(rng, tile, 3 if index % 4 == 3 else 2, fill=index % 2)
              for index, tile in enumerate(slice_workload_tiles())]
    write_slice_case("workload", back_to_back(passes))


def slice_one_layer():
    rng = random.Random(102)
    tiles = tiles_of_slice(5, 32, (300, 900))
    passes = [layered_pass(rng, tile, 1, fill=index % 2) for index, tile in enumerate(tiles)]
    write_slice_case("one_layer", back_to_back(passes))


def slice_two_layers():
    # One hundred two-layer tiles without a gap. The output needs 129 cycles a
    # tile against 128 quads, so a slice that keeps up with its output loses at
    # most one intake cycle a tile once the slots are full.
    rng = random.Random(111)
    tiles = tiles_of_slice(7, 100, (1500, 100))
    passes = [layered_pass(rng, tile, 2, fill=index % 2) for index, tile in enumerate(tiles)]
    write_slice_case("two_layers", back_to_back(passes))


def slice_same_address():
    rng = random.Random(103)
    tiles = tiles_of_slice(2, 8, (512, 512))
    items = []

    # same position every 1 to 5 quads, mixed sign, OR mode at distances 2 and 3
    for distance, tile in zip(range(1, 6), tiles):
        cycle = rng.sample(TILE_POSITIONS, distance)
        paint = random_paint(rng, mode=distance // 2 % 2, fill=distance % 2)
        quads = [make_quad(rng, tile, position, paint) for _ in range(8) for position in cycle]
        items += [(0, quad) for quad in close(quads)]

    # the same distances made of idle cycles
    paint = random_paint(rng, mode=0, fill=0)
    quads = close([make_quad(rng, tiles[5], 9, paint) for _ in range(12)])
    items += [(index % 5, quad) for index, quad in enumerate(quads)]

    # Counts wrap modulo 16: 16 steps give 0, 17 give 1, one step down from 0 gives
    # 15. Eight steps give 8, the only count that shows a lost top bit to nonzero.
    for fill, tile in ((0, tiles[6]), (1, tiles[7])):
        paint = random_paint(rng, mode=0, fill=fill)
        quads = [make_quad(rng, tile, 0, paint, coverage=(1 << 64) - 1, sign=0) for _ in range(16)]
        quads += [make_quad(rng, tile, 1, paint, coverage=(1 << 64) - 1, sign=0) for _ in range(17)]
        quads += [make_quad(rng, tile, 2, paint, coverage=0x00FF_0F0F_3333_FFFF, sign=1)]
        quads += [make_quad(rng, tile, 3, paint, sign=int(index % 3 == 0)) for index in range(20)]
        quads += [make_quad(rng, tile, 4, paint, coverage=(1 << 64) - 1, sign=0) for _ in range(8)]
        items += [(0, quad) for quad in close(quads)]

    # OR mode on the tile of the first count pass, whose words it must not see
    paint = random_paint(rng, mode=1, fill=0)
    quads = [make_quad(rng, tiles[0], position, paint) for _ in range(6) for position in (4, 5, 4, 6, 4)]
    quads += [make_quad(rng, tiles[0], 7, paint, sign=0), make_quad(rng, tiles[0], 7, paint)]
    items += [(0, quad) for quad in close(quads)]

    items += four_passes_one_position(rng, tiles[1:5])

    write_slice_case("same_address", items)


def four_passes_one_position(rng, tiles):
    # Four passes open at once fill all four slots, so both SRAM halves hold a pass.
    # Their quads then take turns on one quad position, so neighbouring quads carry
    # the same position in another slot, and the own word was blended 1 to 4 quads
    # before. The idle cycles in front let the earlier passes retire, so the passes
    # open in slots 0 to 3 in order, and passes 0 and 2 (or 1 and 3) sit in
    # different halves.
    # own word 1, 2, 3 and 4 quads back
    turns = [
        lambda first: [first, first, (first + 2) % 4, (first + 2) % 4],
        lambda first: [first, (first + 2) % 4],
        lambda first: [first, (first + 1) % 4, (first + 2) % 4],
        lambda first: [(first + offset) % 4 for offset in range(4)],
    ]
    order = [(pass_index, 27) for pass_index in range(4)]
    for position in (27, 0, 63):
        for turn in turns:
            for first in range(4):
                order += [(pass_index, position) for _ in range(3) for pass_index in turn(first)]
        order += [(rng.randrange(4), position) for _ in range(24)]

    paints = [random_paint(rng, mode=int(index == 2), fill=index % 2) for index in range(4)]
    quads = [make_quad(rng, tiles[pass_index], position, paints[pass_index]) for pass_index, position in order]
    quads += [make_quad(rng, tile, 27, paint, last=1) for tile, paint in zip(tiles, paints)]
    return [(200 if index == 0 else 0, quad) for index, quad in enumerate(quads)]


def slice_back_to_back():
    rng = random.Random(104)
    tile_a, *others = tiles_of_slice(6, 6, (64, 1200))
    items = []

    # three passes on tile A, each arriving the cycle after the one before closes
    items += back_to_back([
        layered_pass(rng, tile_a, 1),
        positions_pass(rng, tile_a, [0, 9, 18, 27]),
        positions_pass(rng, tile_a, sparse_positions(rng, 24)),
    ])

    # four tiles open at once, then a fifth that waits for a slot to be resolved
    tile_b, tile_c, tile_d, tile_e, tile_f = others
    live = {tile: random_paint(rng) for tile in (tile_b, tile_c, tile_d, tile_e)}

    def round_robin(steps, stride, offset):
        for step in range(steps):
            for tile, paint in live.items():
                items.append((0, make_quad(rng, tile, (step * stride + offset) % 64, paint)))

    def finish(tile):
        items.append((0, make_quad(rng, tile, 63, live.pop(tile), last=1)))

    round_robin(16, 5, 0)
    finish(tile_b)
    live[tile_f] = random_paint(rng)
    round_robin(12, 7, 3)

    # tile C reopens while D, E, F are open, so it waits for its own old slot
    finish(tile_c)
    live[tile_c] = random_paint(rng)
    round_robin(6, 11, 1)
    for tile in list(live):
        finish(tile)

    write_slice_case("back_to_back", items)


def slice_random():
    rng = random.Random(105)
    corners = corner_tiles(0)[:3] + corner_tiles(3)[:2]
    pool = corners + [(rng.randrange(2048), rng.randrange(2048)) for _ in range(7)]
    items = []
    live = {}

    while len(items) < 1800 or live:
        finishing = len(items) >= 1800
        if not live or (not finishing and len(live) < 4 and rng.random() < 0.06):
            tile = rng.choice([tile for tile in pool if tile not in live])
            span = rng.choice([2, 4, 6, 64, 64])
            positions = rng.sample(TILE_POSITIONS, span) + ([63] if tile in corners else [])
            live[tile] = (random_paint(rng), positions, rng.random() < 0.15)
            continue

        tile = rng.choice(list(live))
        paint, positions, mixed = live[tile]
        fields = {"color": rng.getrandbits(32)} if mixed else {}
        if rng.random() < 0.05:
            fields["coverage"] = 0
        ending = rng.random() < (0.2 if finishing else 0.02)
        quad = make_quad(rng, tile, rng.choice(positions), paint, last=int(ending), **fields)
        items.append((random_gap(rng), quad))
        if ending:
            del live[tile]

    write_slice_case("random", items)


def slice_after_reset():
    # The first tile is the first tile of slice_workload, so that a reset in the
    # middle of either case leaves stale words in the slot that this case reuses.
    rng = random.Random(106)
    tile, other = slice_workload_tiles()[0], slice_workload_tiles()[1]
    items = back_to_back([
        positions_pass(rng, tile, [0, 1, 9, 20, 20, 45, 46, 63]),
        layered_pass(rng, other, 1),
        positions_pass(rng, tile, [2, 3, 35]),
    ])
    write_slice_case("after_reset", items)


def varied_pass(rng, tile, positions, mode, last_fields):
    # Every quad has its own color, tag and fill rule, and the quads before the last
    # take the other fill rule, so only the last quad's fields can give the beats.
    quads = []
    for index, position in enumerate(positions):
        closing = index == len(positions) - 1
        fields = {"mode": mode, "color": rng.getrandbits(32), "tag": rng.getrandbits(32)}
        if closing:
            fields.update(last_fields)
        quads.append(make_quad(rng, tile, position, {}, **fields))
    fill = quads[-1].fill
    quads = [replace(quad, fill=1 - fill) for quad in quads[:-1]] + [quads[-1]]
    return close(quads)


def slice_closing_quad():
    rng = random.Random(107)
    tiles = tiles_of_slice(1, 24, (700, 40))
    full = (1 << 64) - 1
    items = []

    # Two full layers leave counts of 2, covered by nonzero and not by even-odd, so
    # the fill rule shows in every pixel.
    double = [5, 5, 6, 6, 13, 13]
    single = [20, 21, 40]
    index = 0
    for mode in (0, 1):
        for fill in (0, 1):
            for last in ("covered", "zero_written", "zero_new_group", "zero_same_group"):
                positions = double + single
                last_fields = {"fill": fill, "sign": rng.getrandbits(1)}
                if last == "covered":
                    positions = positions + [5]
                elif last == "zero_written":
                    positions = positions + [13]
                    last_fields["coverage"] = 0
                elif last == "zero_new_group":
                    positions = positions + [58]
                    last_fields["coverage"] = 0
                else:
                    positions = positions + [7]
                    last_fields["coverage"] = 0
                quads = varied_pass(rng, tiles[index], positions, mode, last_fields)
                quads = [replace(quad, coverage=full, sign=0) if quad.position in double and not quad.last else quad
                         for quad in quads]
                items += [(0, quad) for quad in quads]
                index += 1

    # a pass of a single last quad with zero coverage, alone and in a run
    for mode in (0, 1):
        for fill in (0, 1):
            paint = {"mode": mode, "fill": fill, "color": rng.getrandbits(32), "tag": rng.getrandbits(32)}
            quad = make_quad(rng, tiles[index], rng.choice(TILE_POSITIONS), paint, coverage=0, last=1)
            items.append((40 if fill else 0, quad))
            index += 1

    # the same tile again at once, each pass closed by a differently painted quad
    tile = tiles[index]
    for mode, fill in ((0, 0), (0, 1), (1, 0), (0, 1)):
        positions = sparse_positions(rng, 5)
        last_fields = {"fill": fill, "coverage": 0 if fill else rng.getrandbits(64)}
        items += [(0, quad) for quad in varied_pass(rng, tile, positions, mode, last_fields)]

    write_slice_case("closing_quad", items)


def slice_last_write():
    rng = random.Random(108)
    tiles = tiles_of_slice(3, 40, (1000, 600))
    idle = 80
    items = []

    # resolve idle, a pass of one last quad
    for index in range(16):
        tile = tiles[index % 5]
        position = (0, 63, 7, 56)[index] if index < 4 else rng.choice(TILE_POSITIONS)
        paint = random_paint(rng)
        items.append((idle, make_quad(rng, tile, position, paint, last=1)))

    # resolve idle, the last few quads on one word, with 0 to 3 idle cycles between them
    for repeats in range(1, 6):
        for spacing in range(4):
            for closing in ("same", "same_group", "other_group"):
                tile = tiles[5 + (repeats + spacing) % 5]
                position = rng.choice(TILE_POSITIONS)
                paint = random_paint(rng)
                quads = [make_quad(rng, tile, rng.choice(TILE_POSITIONS), paint) for _ in range(rng.randint(0, 3))]
                quads += [make_quad(rng, tile, position, paint) for _ in range(repeats)]
                if closing == "same":
                    last_position = position
                elif closing == "same_group":
                    last_position = position ^ 1
                else:
                    last_position = position ^ 32
                quads.append(make_quad(rng, tile, last_position, paint))
                quads = close(quads)
                tail = len(quads) - repeats - 1
                gaps = [idle] + [spacing if index > tail else 0 for index in range(1, len(quads))]
                items += list(zip(gaps, quads))

    # Three passes stay open in slots 0 to 2, so every short pass below waits for
    # the one free slot and takes it in the cycle that resolve frees it. The gap
    # in front of each sweeps its arrival over the resolve of the one before.
    holders = tiles[10:13]
    holder_paint = {tile: random_paint(rng, mode=0) for tile in holders}
    for tile in holders:
        items.append((idle, make_quad(rng, tile, rng.choice(TILE_POSITIONS), holder_paint[tile])))
    short_tiles = tiles[13:17]
    for step in range(48):
        tile = short_tiles[0] if step % 2 == 0 else short_tiles[1 + step % 3]
        paint = random_paint(rng)
        position = rng.choice(TILE_POSITIONS)
        repeats = step % 4
        quads = [make_quad(rng, tile, position, paint) for _ in range(repeats)]
        quads.append(make_quad(rng, tile, position if step % 3 else position ^ 8, paint))
        quads = close(quads)
        items += [(step % 24 if index == 0 else 0, quad) for index, quad in enumerate(quads)]
        for _ in range(step % 3):
            holder = rng.choice(holders)
            items.append((0, make_quad(rng, holder, rng.choice(TILE_POSITIONS), holder_paint[holder])))
    for tile in holders:
        items.append((0, make_quad(rng, tile, rng.choice(TILE_POSITIONS), holder_paint[tile], last=1)))

    write_slice_case("last_write", items)


# top cases

def spread_streams(rng, layers, count, origin):
    # stream s alternates tiles of slices 2s and 2s+1
    streams = []
    for stream in range(STREAMS):
        even = tiles_of_slice(2 * stream, count // 2, origin)
        odd = tiles_of_slice(2 * stream + 1, count // 2, origin)
        tiles = [tile for pair in zip(even, odd) for tile in pair]
        passes = [layered_pass(rng, tile, layers, fill=index % 2) for index, tile in enumerate(tiles)]
        streams.append(back_to_back(passes))
    return streams


def top_workload_origin():
    return (128, 64)


def top_workload():
    rng = random.Random(201)
    write_top_case("workload", spread_streams(rng, 2, 16, top_workload_origin()))


def top_one_layer():
    rng = random.Random(202)
    write_top_case("one_layer", spread_streams(rng, 1, 32, (900, 1500)))


def column_case(name, seed, slices):
    rng = random.Random(seed)
    streams = []
    for target in slices:
        tiles = tiles_of_slice(target, 16, (200, 300))
        streams.append(back_to_back([layered_pass(rng, tile, 2, fill=index % 2) for index, tile in enumerate(tiles)]))
    write_top_case(name, streams)


def top_back_to_back():
    rng = random.Random(205)
    streams = []
    for stream in range(STREAMS):
        # streams 0 and 1 share slice 3, streams 2 and 3 share slice 4
        tile_a, tile_b = tiles_of_slice(3 if stream < 2 else 4, 4, (16, 16))[stream % 2::2]
        streams.append(back_to_back([
            layered_pass(rng, tile_a, 1),
            positions_pass(rng, tile_a, sparse_positions(rng, 8)),
            positions_pass(rng, tile_a, sparse_positions(rng, 32)),
            positions_pass(rng, tile_b, [63]),
            layered_pass(rng, tile_b, 2),
            positions_pass(rng, tile_b, [0, 0, 0]),
        ]))
    write_top_case("back_to_back", streams)


def covered_quad(rng, tile, paint):
    # a quad at a random position with at least one covered sample
    while True:
        quad = make_quad(rng, tile, rng.choice(TILE_POSITIONS), paint)
        if quad.coverage:
            return quad


def resolve_wait_passes(rng, tiles, long_quad):
    # tiles A and B closed by a single quad each, then 1,000 quads of tile C
    tile_a, tile_b, tile_c = tiles
    quad_a = replace(covered_quad(rng, tile_a, random_paint(rng)), last=1)
    quad_b = replace(covered_quad(rng, tile_b, random_paint(rng)), last=1)
    paint = random_paint(rng)
    quads_c = close([long_quad(rng, tile_c, paint) for _ in range(1000)])
    return quad_a, quad_b, quads_c


def resolve_wait_cases(rng, kind, origin, long_quad):
    # Tiles A and B close on one slice, and a long pass of tile C then takes
    # the same slice's intake in every cycle while A and B resolve. In the first
    # case A and B come on streams 1 and 2 in one cycle and C on stream 0 from
    # the next cycle on. In the second all three come on stream 1, one pass
    # right behind the other. Every slice gets both cases, since a fault in the
    # resolve of one slice shows only in that slice.
    for target in range(SLICES):
        tiles = tiles_of_slice(target, 6, origin)
        quad_a, quad_b, quads_c = resolve_wait_passes(rng, tiles[:3], long_quad)
        stream_c = [(1, quads_c[0])] + back_to_back([quads_c[1:]])
        write_top_case(f"resolve_{kind}apart_slice{target}", [stream_c, [(0, quad_a)], [(0, quad_b)]])
        quad_a, quad_b, quads_c = resolve_wait_passes(rng, tiles[3:], long_quad)
        write_top_case(f"resolve_{kind}behind_slice{target}", [[], back_to_back([[quad_a], [quad_b], quads_c])])


def top_resolve_wait():
    rng = random.Random(213)
    resolve_wait_cases(rng, "", (1400, 1000), covered_quad)


def top_largest():
    rng = random.Random(206)
    streams = []
    for stream in range(STREAMS):
        passes = []
        for target in (2 * stream, 2 * stream + 1):
            nearest, neighbour = corner_tiles(target)[:2]
            passes += [layered_pass(rng, nearest, 1, mode=rng.getrandbits(1)),
                       positions_pass(rng, neighbour, sparse_positions(rng, 12) + [63])]
        streams.append(back_to_back(passes))
    write_top_case("largest", streams)


def top_random():
    rng = random.Random(207)
    pool = [(rng.randrange(2048), rng.randrange(2048)) for _ in range(20)] + corner_tiles(1)[:2] + corner_tiles(6)[:2]
    streams = []
    for stream in range(STREAMS):
        owned = pool[stream::STREAMS]
        items = []
        while len(items) < 700:
            tile = rng.choice(owned)
            span = rng.choice([1, 3, 8, 64])
            positions = rng.sample(TILE_POSITIONS, span)
            quads = positions_pass(rng, tile, [rng.choice(positions) for _ in range(rng.randint(1, 2 * span + 4))],
                                   mixed=rng.random() < 0.15)
            items += [(random_gap(rng), quad) for quad in quads]
        streams.append(items)
    write_top_case("random", streams)


def top_after_reset():
    # The first tile of each stream is that stream's first tile in top_workload.
    rng = random.Random(208)
    firsts = [tiles_of_slice(2 * stream, 2, top_workload_origin()) for stream in range(STREAMS)]
    streams = []
    for stream, (tile, other) in enumerate(firsts):
        streams.append(back_to_back([
            positions_pass(rng, tile, sparse_positions(rng, 6)),
            positions_pass(rng, other, sparse_positions(rng, 10)),
        ]))
    write_top_case("after_reset", streams)


def top_shared_slice():
    # All four streams work on tiles of slice 5 and then of slice 4, so the four
    # passes that the streams hold open at once fill the four slots of one slice.
    # A stream that closes its pass and goes on to its next tile then waits for the
    # closed slot to be resolved, while the quads of the other passes queue behind
    # it. The middle pass of each stream is painted quad by quad and closed by a
    # quad of zero coverage. Stream 0 ends early, so its slot is free again while
    # the others still queue quads of open passes.
    rng = random.Random(209)
    streams = [[] for _ in range(STREAMS)]
    for target, origin in ((5, (1600, 200)), (4, (1600, 201))):
        tiles = tiles_of_slice(target, 12, origin)
        for stream in range(STREAMS):
            first, middle, final = tiles[stream::STREAMS]
            positions = [rng.choice(TILE_POSITIONS) for _ in range(20)] + [rng.choice(TILE_POSITIONS)]
            streams[stream] += back_to_back([
                layered_pass(rng, first, 1, fill=stream % 2),
                varied_pass(rng, middle, positions, stream // 2, {"coverage": 0, "fill": stream % 2}),
                positions_pass(rng, middle, sparse_positions(rng, 6)),
                layered_pass(rng, final, 2, fill=1 - stream % 2) if stream else
                positions_pass(rng, final, sparse_positions(rng, 8)),
            ])
    write_top_case("shared_slice", streams)


def top_status():
    # Each slice closes two tiles whose written groups, counted four at a time, make
    # every total from 1 to 4, so a wrong group count in any header shows when
    # STATUS is read between the beats of the write-back.
    rng = random.Random(210)
    patterns = ([0, 1, 4, 5, 6, 8, 9, 10, 11, 12], [0, 1, 2, 4, 5, 8, 12, 13, 14, 15])
    streams = []
    for stream in range(STREAMS):
        passes = []
        for target in (2 * stream, 2 * stream + 1):
            for tile, groups in zip(tiles_of_slice(target, 2, (1800, 1800)), patterns):
                positions = []
                for group in groups:
                    quad_row, half = divmod(group, 2)
                    columns = rng.sample(range(4 * half, 4 * half + 4), rng.randint(1, 2))
                    positions += [quad_row * 8 + column for column in columns]
                passes.append(positions_pass(rng, tile, positions, random_paint(rng, mode=0)))
        streams.append(back_to_back(passes))
    write_top_case("status", streams)


def main():
    slice_workload()
    slice_one_layer()
    slice_two_layers()
    slice_same_address()
    slice_back_to_back()
    slice_random()
    slice_after_reset()
    slice_closing_quad()
    slice_last_write()
    top_workload()
    top_one_layer()
    column_case("column0", 203, (0, 4))
    column_case("column3", 204, (3, 7))
    top_back_to_back()
    top_resolve_wait()
    top_largest()
    top_random()
    top_after_reset()
    top_shared_slice()
    top_status()


if __name__ == "__main__":
    main()
