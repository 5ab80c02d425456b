#!/usr/bin/env python3
# Figures of the block throughput run from the probe's event logs: analyse.py EVENTS_FOLDER

import sys
from collections import defaultdict
from pathlib import Path

from make_cases import LONG_QUADS, TWO_LAYER_QUADS, TWO_LAYER_TILES, WHOLE_QUADS

SLICES = 8
FIELDS = {"A": 5, "S": 2, "W": 4, "N": 2, "E": 1}


class BadLog(Exception):
    pass


def read(path):
    accepts = defaultdict(list)
    stalls = defaultdict(list)
    beats = defaultdict(list)
    not_ready = 0
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# written by runs/block_throughput/probe.sv"):
        raise BadLog(f"{path}: no probe header")
    if not lines[-1].startswith("E "):
        raise BadLog(f"{path}: no end marker, the log is cut off")

    for number, line in enumerate(lines[1:], 2):
        kind, *fields = line.split()
        if FIELDS.get(kind) != len(fields) or not all(field.isdigit() for field in fields):
            raise BadLog(f"{path}:{number}: cannot read '{line}'")
        values = [int(field) for field in fields]
        if kind == "A":
            cycle, stream, x, y, last = values
            accepts[stream].append((cycle, (x, y), last))
        elif kind == "S":
            stalls[values[1]].append(values[0])
        elif kind == "W":
            cycle, _, x, y = values
            beats[(x, y)].append(cycle)
        elif kind == "N":
            not_ready += 1

    # every figure assumes write-back ready in every cycle
    if not_ready:
        raise BadLog(f"{path}: write-back not ready in {not_ready} cycles")
    return accepts, stalls, beats


def expect(path, what, found, wanted):
    if found != wanted:
        raise BadLog(f"{path}: {what} is {found}, expected {wanted}")


def whole_tile(path, with_single):
    accepts, stalls, beats = read(path)
    expect(path, "stream 0 quads", len(accepts[0]), LONG_QUADS)
    expect(path, "stream 1 quads", len(accepts[1]), WHOLE_QUADS)
    expect(path, "stream 2 quads", len(accepts[2]), 1 if with_single else 0)
    closed, tile, last = accepts[1][-1]
    expect(path, "last flag of the whole tile", last, 1)
    if not beats[tile]:
        raise BadLog(f"{path}: no write-back beat of tile {tile}")
    wait = max(beats[tile]) - closed
    stalled = sum(1 for cycle in stalls[0] if closed < cycle <= closed + wait)
    return wait, stalled


def two_layers(path):
    accepts, stalls, _ = read(path)
    quads = accepts[0]
    expect(path, "stream 0 quads", len(quads), TWO_LAYER_TILES * TWO_LAYER_QUADS)
    first, last = quads[0][0], quads[-1][0]

    # first accepted quad of each tile
    starts = [cycle for index, (cycle, _, _) in enumerate(quads) if index == 0 or quads[index - 1][2]]
    expect(path, "tiles", len(starts), TWO_LAYER_TILES)
    starts.append(last + 1)
    lost = [starts[index + 1] - starts[index] - TWO_LAYER_QUADS for index in range(TWO_LAYER_TILES)]

    if not stalls[0]:
        raise BadLog(f"{path}: stream 0 never stalls")
    stall = stalls[0][0]
    stall_tile = next(index for index in range(TWO_LAYER_TILES) if starts[index] <= stall < starts[index + 1])
    if any(lost[:stall_tile]):
        raise BadLog(f"{path}: cycles lost before the first stall")
    after = sorted(set(lost[stall_tile:]))
    return last - first + 1, stall_tile + 1, "-".join(map(str, after)), TWO_LAYER_TILES - stall_tile


def main():
    folder = Path(sys.argv[1])
    rows = []
    try:
        for target in range(SLICES):
            single = whole_tile(folder / f"whole_tile_single_slice{target}.events", True)
            alone = whole_tile(folder / f"whole_tile_alone_slice{target}.events", False)
            two = two_layers(folder / f"two_layers_slice{target}.events")
            rows.append((target, *single, *alone, *two))
    except (BadLog, OSError) as error:
        print(f"ANALYSE FAIL {error}")
        return 1

    print("        whole tile, one-quad tile    whole tile alone      100 two-layer tiles")
    print("slice   wait    stream 0 stalls      wait    stalls        cycles  first stall  lost a tile  tiles")
    for row in rows:
        print("{:<7} {:<7} {:<20} {:<7} {:<13} {:<7} {:<12} {:<12} {}".format(*row))
    print("ANALYSE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
