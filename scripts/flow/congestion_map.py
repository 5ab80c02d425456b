#!/usr/bin/env python3
"""Routing usage per region from global-route guides.

    congestion_map.py GUIDES DEF BLOCKED BIN_UM LAYER:PITCH_UM:USAGE_PCT ... > MAP

Each guide box adds one track of demand, along the layer's direction, to every
bin it crosses, and a bin's raw usage is that demand over the layer's tracks
through the bin. Guides are wider than the wires, so each layer is then scaled
until its mean over the bins open to it equals the usage that the global
router reported for it. BLOCKED lists "layer x0 y0 x1 y1" (um) of the macros
that obstruct a layer, and bins whose centre lies in one are not open. The map keeps the worst layer of each bin. MAP lines are
"x0 y0 x1 y1 usage" in um, which layout_image.py draws over the layout.
"""
import collections
import re
import sys


def main(argv):
    guides_file, def_file, blocked_file, bin_um = argv[1], argv[2], argv[3], float(argv[4])
    pitches = {}
    reported = {}
    for item in argv[5:]:
        layer, pitch, usage_pct = item.split(":")
        pitches[layer] = float(pitch)
        reported[layer] = float(usage_pct) / 100.0

    units = 1000.0
    die = None
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [float(value) / units for value in found.groups()]
                break
    columns = int(-(-die[2] // bin_um))
    rows = int(-(-die[3] // bin_um))

    blocked = collections.defaultdict(list)
    with open(blocked_file) as stream:
        for line in stream:
            layer, *box = line.split()
            blocked[layer].append([float(value) for value in box])

    def is_open(bx, by, layer):
        x = (bx + 0.5) * bin_um
        y = (by + 0.5) * bin_um
        return not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocked[layer])

    open_bins = {layer: sum(is_open(bx, by, layer) for bx in range(columns) for by in range(rows))
                 for layer in pitches}

    # ASAP7 layer directions
    vertical = {"M1", "M3", "M5", "M7", "M9"}
    demand = collections.defaultdict(float)
    with open(guides_file) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in pitches:
                continue
            x0, y0, x1, y1 = (float(value) / units for value in fields[:4])
            layer = fields[4]
            for bx in range(int(x0 // bin_um), int((x1 - 1e-6) // bin_um) + 1):
                for by in range(int(y0 // bin_um), int((y1 - 1e-6) // bin_um) + 1):
                    if layer in vertical:
                        share = (min(x1, (bx + 1) * bin_um) - max(x0, bx * bin_um)) / (x1 - x0)
                    else:
                        share = (min(y1, (by + 1) * bin_um) - max(y0, by * bin_um)) / (y1 - y0)
                    demand[(bx, by, layer)] += share

    raw = {key: tracks * pitches[key[2]] / bin_um for key, tracks in demand.items()}
    totals = collections.defaultdict(float)
    for (bx, by, layer), value in raw.items():
        if is_open(bx, by, layer):
            totals[layer] += value
    usage = collections.defaultdict(float)
    for (bx, by, layer), value in raw.items():
        if not is_open(bx, by, layer) or not totals[layer]:
            continue
        scale = reported[layer] * open_bins[layer] / totals[layer]
        usage[(bx, by)] = max(usage[(bx, by)], value * scale)

    for (bx, by), value in sorted(usage.items()):
        print(f"{bx * bin_um:.3f} {by * bin_um:.3f} {(bx + 1) * bin_um:.3f} {(by + 1) * bin_um:.3f} {value:.3f}")


if __name__ == "__main__":
    main(sys.argv)
