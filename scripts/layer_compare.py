#!/usr/bin/env python3
"""Compare the A0 and A1 GDS of a level layer by layer.

    layer_compare.py LEVEL A0.gds A1.gds [--tile UM] [--threads N] [--flat]

Passes when every layer that differs is an interconnect or via layer of the
kit's layer map. Exits 1 on any other difference and on any error.
"""
import argparse
import os
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only revision may change these masks and their pin and label shapes.
INTERCONNECT = re.compile(r"^(M[1-9]|V[0-8])$")
INTERCONNECT_PURPOSES = {"drawing", "pin", "label"}

# lefdef layer names of the .lyt, for the numbers that the .lyp leaves unnamed
LEFDEF_PURPOSES = {"PIN": "pin", "LABEL": "label"}


class CompareError(Exception):
    pass


def read_layer_map(flow_home):
    kit = pathlib.Path(flow_home) / "platforms/asap7/KLayout"
    properties, technology = kit / "asap7.lyp", kit / "asap7.lyt"
    for path in (properties, technology):
        if not path.is_file():
            raise CompareError(f"layer map {path} not found")

    layers = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        number = re.match(r"^(\d+)/(\d+)@", source)
        words = (entry.findtext("name") or "").replace("/", " ").split()
        if not number or len(words) < 4:
            continue
        layers[(int(number[1]), int(number[2]))] = (words[2], " ".join(words[3:]).lower())

    lefdef = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef):
        base, _, suffix = name.partition(".")
        layers.setdefault((int(layer), int(datatype)), (base, LEFDEF_PURPOSES.get(suffix, "drawing")))

    if not layers:
        raise CompareError(f"no layers read from {properties}")
    return layers


def read_level(path, level):
    if not pathlib.Path(path).is_file():
        raise CompareError(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path} unreadable: {error}")
    cell = layout.cell(level)
    if cell is None or not cell.is_top():
        tops = ", ".join(top.name for top in layout.top_cells())
        raise CompareError(f"{path} has no top cell {level} (top cells: {tops or 'none'})")
    return layout, cell


def used_layers(layout, cell):
    used = {}
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def layer_index(layout, used, key):
    if key in used:
        return used[key]
    return layout.layer(db.LayerInfo(*key))


# Cells of the same name are compared first, shape by shape and instance by
# instance. A layer on which no cell's own shapes differ, and under no added
# or removed instance, is the same when flattened and needs no XOR. Anything
# else that the cell compare reports sends every layer to the XOR.
def suspect_layers(a0, a1, keys):
    diff = db.LayoutDiff()
    current = {"layer": None}
    suspects = set()
    unhandled = []

    def layers_under(side, cell_index):
        cell = side.layout.cell(cell_index)
        return {key for key, index in side.used.items() if not cell.begin_shapes_rec(index).at_end()}

    def shape_differs(*_):
        suspects.add(current["layer"])

    def begin_layer(info, *_):
        current["layer"] = (info.layer, info.datatype)

    diff.on_begin_layer.add(begin_layer)
    for side in ("a", "b"):
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair", "point", "user_object"):
            event = getattr(diff, f"on_{kind}_in_{side}_only", None)
            if event is not None:
                event.add(shape_differs)
    diff.on_instance_in_a_only.add(lambda instance, *_: suspects.update(layers_under(a0, instance.cell_index)))
    diff.on_instance_in_b_only.add(lambda instance, *_: suspects.update(layers_under(a1, instance.cell_index)))
    for event in ("dbu_differs", "layer_in_a_only", "layer_in_b_only", "layer_name_differs",
                  "cell_name_differs", "bbox_differs", "per_layer_bbox_differs"):
        getattr(diff, f"on_{event}").add(lambda *_, event=event: unhandled.append(event))

    if diff.compare(a0.layout, a1.layout, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames):
        return set()
    if unhandled or None in suspects:
        return set(keys)
    return suspects & set(keys)


def compare_shapes(a0, a1, keys, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = a0.layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    differences = []
    script = []
    for k, key in enumerate(keys):
        processor.input(f"a{k}", a0.layout, a0.cell.cell_index(), layer_index(a0.layout, a0.used, key))
        processor.input(f"b{k}", a1.layout, a1.cell.cell_index(), layer_index(a1.layout, a1.used, key))
        region = db.Region()
        processor.output(f"o{k}", region)
        differences.append(region)
        script.append(f"_output(o{k}, a{k} ^ b{k})")
    processor.queue(";".join(script))
    processor.execute("layer compare")
    return differences


# Each label becomes a small box that carries its string, so that a moved or
# renamed label shows as a difference.
def compare_texts(a0, a1, key):
    boxes = []
    for side in (a0, a1):
        if key not in side.used:
            boxes.append(db.Region())
            continue
        texts = db.Texts(side.cell.begin_shapes_rec(side.used[key]))
        boxes.append(texts.polygons(1, "text"))
    same = db.Region.SamePropertiesConstraint
    return boxes[0].not_(boxes[1], same).count() + boxes[1].not_(boxes[0], same).count()


# A usage error exits 1 like any other.
class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise CompareError(message)


class Side:
    def __init__(self, path, level):
        self.path = path
        self.layout, self.cell = read_level(path, level)
        self.used = used_layers(self.layout, self.cell)


def main():
    parser = Arguments(description=__doc__.split("\n")[0])
    parser.add_argument("level")
    parser.add_argument("a0")
    parser.add_argument("a1")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--flat", action="store_true", help="XOR every layer, without the cell compare")
    arguments = parser.parse_args()
    start = time.time()
    level = arguments.level

    layers = read_layer_map(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    a0 = Side(arguments.a0, level)
    a1 = Side(arguments.a1, level)
    if a0.layout.dbu != a1.layout.dbu:
        raise CompareError(f"database units differ: {a0.layout.dbu} and {a1.layout.dbu}")

    keys = sorted(set(a0.used) | set(a1.used))
    unknown = [key for key in keys if key not in layers]
    if unknown:
        raise CompareError("layers not in the kit's layer map: " + ", ".join(f"{l}/{d}" for l, d in unknown))

    a0_box = a0.cell.bbox().to_dtype(a0.layout.dbu)
    print(f"layer compare {level}: A0 {a0.path}, A1 {a1.path}")
    print(f"  {len(keys)} layers, top cell {a0_box.width():.2f} x {a0_box.height():.2f} um, "
          f"{arguments.tile:g} um tiles, {arguments.threads} threads")

    if arguments.flat:
        suspects = keys
        print(f"  {len(keys)} layers compared by XOR, without the cell compare")
    else:
        suspects = sorted(suspect_layers(a0, a1, keys))
        print(f"  {len(keys) - len(suspects)} layers the same cell by cell, {len(suspects)} compared by XOR")
    differences = compare_shapes(a0, a1, suspects, arguments.tile, arguments.threads)

    rows = []
    for key, region in zip(suspects, differences):
        labels = compare_texts(a0, a1, key)
        if region.is_empty() and labels == 0:
            continue
        name, purpose = layers[key]
        allowed = bool(INTERCONNECT.match(name)) and purpose in INTERCONNECT_PURPOSES
        area = region.area() * a0.layout.dbu ** 2
        extent = region.bbox().to_dtype(a0.layout.dbu) if not region.is_empty() else None
        rows.append((key, name, purpose, area, labels, extent, allowed))

    print()
    print(f"  {'layer':<8} {'name':<8} {'purpose':<9} {'XOR area um2':>14} {'labels':>7}  {'extent um':<34} verdict")
    for (number, datatype), name, purpose, area, labels, extent, allowed in rows:
        layer = f"{number}/{datatype}"
        where = f"({extent.left:.2f}, {extent.bottom:.2f}) to ({extent.right:.2f}, {extent.top:.2f})" if extent else "-"
        verdict = "interconnect" if allowed else "NOT ALLOWED"
        print(f"  {layer:<8} {name:<8} {purpose:<9} {area:>14.4f} {labels:>7}  {where:<34} {verdict}")
    if not rows:
        print("  (no layer differs)")
    print()

    elapsed = time.time() - start
    refused = [f"{key[0]}/{key[1]} {name} {purpose}" for key, name, purpose, _, _, _, allowed in rows if not allowed]
    if refused:
        print(f"FAIL layer compare {level}: {len(refused)} of {len(rows)} differing layers are not interconnect "
              f"or via ({'; '.join(refused)}), {elapsed:.0f} s")
        return 1
    print(f"ok layer compare {level}: {len(rows)} differing layers, all interconnect or via, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CompareError as error:
        print(f"FAIL layer compare: {error}")
        sys.exit(1)
