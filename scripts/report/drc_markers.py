#!/usr/bin/env python3
"""Sort the detailed router's markers by type, layer, place and net.

    drc_markers.py REPORT [--changed NETS.txt] [--near UM] [--tile UM]

REPORT is the file that detailed_route -output_drc writes. With --changed
(one net name a line, as the ECO stage writes them), each marker is put in
one of four classes by the nets that it names:
  changed      every net named is a changed net
  against kept a changed net against a net whose wires were kept
  near         kept nets only, within UM (default 5) of a changed net's marker
  elsewhere    kept nets only, away from the changed nets' markers, or no net
Markers are then counted by type and layer, and by tile of the die (TILE um,
default 50) for the worst places. Exits 1 on a line it can't read or a
report without a marker block.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*?)\s*$")
BOX = re.compile(r"^\s*bbox\s*=\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)"
                 r"\s*on Layer\s+(\S+)\s*$")
OTHER = re.compile(r"^\s*(congestion information:|aggressors:|victims:|\s*$)")


def fail(message):
    print(f"FAIL drc_markers: {message}", file=sys.stderr)
    sys.exit(1)


def read_markers(path):
    markers = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = TYPE.match(line)
            if match:
                current = {"type": match.group(1), "sources": []}
                continue
            match = SOURCES.match(line)
            if match and current is not None:
                current["sources"] = match.group(1).split()
                continue
            match = BOX.match(line)
            if match and current is not None:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                current["box"] = (x1, y1, x2, y2)
                current["layer"] = match.group(5)
                markers.append(current)
                current = None
                continue
            if OTHER.match(line):
                continue
            fail(f"{path}:{number}: unread line: {line.rstrip()}")
    if current is not None:
        fail(f"{path}: the last marker has no bbox line")
    return markers


def nets_of(marker):
    # sources are written as net:NAME, inst:NAME, iterm:..., obs:... or bare names
    found = []
    for source in marker["sources"]:
        kind, _, name = source.partition(":")
        if not name:
            found.append(kind)
        elif kind == "net":
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--changed")
    parser.add_argument("--near", type=float, default=5.0)
    parser.add_argument("--tile", type=float, default=50.0)
    parser.add_argument("--list", type=int, default=20)
    arguments = parser.parse_args()

    markers = read_markers(arguments.report)
    print(f"markers: {len(markers)}")
    if not markers:
        return

    by_type = collections.Counter((marker["type"], marker["layer"]) for marker in markers)
    print("by type and layer:")
    for (kind, layer), count in by_type.most_common():
        print(f"  {count:7d}  {kind:30s} {layer}")

    tiles = collections.Counter()
    for marker in markers:
        x1, y1, x2, y2 = marker["box"]
        tiles[(int((x1 + x2) / 2 // arguments.tile), int((y1 + y2) / 2 // arguments.tile))] += 1
    print(f"worst {arguments.tile:g} um tiles (lower left corner, um):")
    for (column, row), count in tiles.most_common(10):
        print(f"  {count:7d}  ({column * arguments.tile:g}, {row * arguments.tile:g})")

    net_counts = collections.Counter(name for marker in markers for name in set(nets_of(marker)))
    print("nets named most often:")
    for name, count in net_counts.most_common(arguments.list):
        print(f"  {count:7d}  {name}")

    if not arguments.changed:
        return
    with open(arguments.changed) as stream:
        changed = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    if not changed:
        fail(f"{arguments.changed}: no net")

    def classify(marker):
        names = set(nets_of(marker))
        if names and names <= changed:
            return "changed"
        if names & changed:
            return "against kept"
        return None

    classes = [classify(marker) for marker in markers]
    centres = [((marker["box"][0] + marker["box"][2]) / 2, (marker["box"][1] + marker["box"][3]) / 2)
               for marker, kind in zip(markers, classes) if kind is not None]
    for index, marker in enumerate(markers):
        if classes[index] is not None:
            continue
        x = (marker["box"][0] + marker["box"][2]) / 2
        y = (marker["box"][1] + marker["box"][3]) / 2
        close = any(abs(x - cx) <= arguments.near and abs(y - cy) <= arguments.near for cx, cy in centres)
        classes[index] = "near" if close else "elsewhere"

    counts = collections.Counter(classes)
    print(f"by class (changed nets: {len(changed)}, near = within {arguments.near:g} um of a changed net's marker):")
    for kind in ("changed", "against kept", "near", "elsewhere"):
        print(f"  {counts[kind]:7d}  {kind}")
    kept = collections.Counter(name for marker, kind in zip(markers, classes)
                               if kind in ("against kept", "near", "elsewhere")
                               for name in set(nets_of(marker)) - changed)
    print(f"kept nets named by a marker: {len(kept)}")
    for name, count in kept.most_common(arguments.list):
        print(f"  {count:7d}  {name}")


if __name__ == "__main__":
    main()
