#!/usr/bin/env python3
"""Draw the floorplan of a placed or routed rop_top as a small PNG.

    $PYTHON_EXE scripts/report/floorplan_image.py DATABASE.odb OUT.png

The database is read by `openroad -python` (on PATH), which runs this file
again with --dump, and the picture is drawn with KLayout.
"""
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

UNITS = [
    ("distributor", r"u_distributor\.", 0x2060d0),
    ("spine stages", r"g_spine\[\d+\]\.u_(intake|pixel)_stage\.", 0xe07800),
    ("merge", r"u_merge\.", 0x20a040),
    ("register block", r"u_reg_(front|block)\.", 0xc02080),
    ("resets", r"u_(core_reset_sync|reg_reset_sync|reset_pipe)\.", 0xd0b000),
]
OTHER = ("other cells (clock tree, repair, hold, scan, spare)", 0xb4b4b4)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNTHESIZED = re.compile(r"^_\d+_$")
WIDTH = 1200


def fail(message):
    print(f"FAIL floorplan_image: {message}", file=sys.stderr)
    sys.exit(1)


# database side, under openroad -python

def dump(database, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    if db.getChip() is None:
        fail(f"{database} holds no design")
    block = db.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    def microns(box):
        return [box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale]

    # slices, cells and keep-outs
    slices = []
    cells = {}
    names = {}
    ties = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            slices.append([inst.getName(), microns(inst.getBBox())])
        elif not PHYSICAL_ONLY.match(master.getName()) and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
            cells[inst.getId()] = microns(inst.getBBox())
            names[inst.getId()] = inst.getName().replace("\\", "")
            if master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW"):
                ties.add(inst.getId())
    keepouts = [microns(blockage.getBBox()) for blockage in block.getBlockages()]

    # units of the registers
    # Only registers keep the path of their RTL instance in their names. The
    # scan flow ties each register's scan input with a cell named after the
    # register, and that cell is left out of the unit.
    labels = {}
    named = set()
    for key, name in names.items():
        for unit, pattern, _ in UNITS:
            if key not in ties and re.match(pattern, name):
                labels[key] = unit
                named.add(key)
                break

    # units of the logic cells
    # Synthesis numbers every logic cell (_12345_). A numbered cell takes the
    # unit of most of its neighbours, found net by net outward from the
    # registers, and flow-inserted buffers pass a unit on without taking it.
    # Clock nets, scan inputs and nets of more than 32 pins (resets, scan
    # enable) are not followed, since they join units that share no logic.
    neighbours = collections.defaultdict(set)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        members = [iterm.getInst().getId() for iterm in net.getITerms() if iterm.getMTerm().getName() != "SI"]
        members = [key for key in members if key in cells]
        if len(members) > 32:
            continue
        for key in members:
            neighbours[key].update(members)
    open_cells = [key for key in cells if key not in labels and key not in ties]
    while open_cells:
        found = {}
        for key in open_cells:
            votes = collections.Counter(labels[other] for other in neighbours[key] if other in labels)
            if votes:
                found[key] = max(sorted(votes), key=votes.get)
        if not found:
            break
        labels.update(found)
        open_cells = [key for key in open_cells if key not in found]

    # Flow-inserted cells are drawn as other cells, whatever unit they passed on.
    shown = collections.defaultdict(list)
    for key, box in cells.items():
        if key in named or (key in labels and SYNTHESIZED.match(names[key])):
            shown[labels[key]].append(box)
        else:
            shown[OTHER[0]].append(box)
    with open(out, "w") as stream:
        json.dump({"design": block.getName(), "die": microns(block.getDieArea()), "slices": slices,
                   "keepouts": keepouts, "cells": shown}, stream)


# picture side, under the Python that has KLayout

def read(database):
    if not os.path.isfile(database):
        fail(f"{database} not found")
    if not database.endswith(".odb"):
        fail(f"{database} is not an OpenROAD database (.odb)")
    handle, path = tempfile.mkstemp(suffix=".json")
    os.close(handle)
    try:
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                   "-python", os.path.abspath(__file__), "--dump", database, path]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError:
            fail("openroad not found on PATH")
        if result.returncode != 0 or os.path.getsize(path) == 0:
            log = [line for line in result.stdout.splitlines() if not re.match(r"\s*\d+# ", line)]
            fail(f"reading {database} failed:\n" + "\n".join(log[-20:]))
        with open(path) as stream:
            return json.load(stream)
    finally:
        os.remove(path)


def draw(data, database, out):
    import klayout.db as db
    import klayout.lay as lay

    counts = {unit: len(data["cells"].get(unit, [])) for unit, _, _ in UNITS}
    for unit, count in counts.items():
        if count == 0:
            fail(f"no cell of the {unit} found in {database}")
    if not data["slices"]:
        fail(f"no slice instance in {database}")
    if not data["keepouts"]:
        fail(f"no blockage (keep-out) in {database}")

    die_x0, die_y0, die_x1, die_y1 = data["die"]
    margin = 12
    pixel = (die_x1 - die_x0) / (WIDTH - 2 * margin)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def layer(fill, frame, dither, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, dither, width))
        return top.shapes(index)

    # Layers are drawn in list order, each over the ones before it.
    cell_shapes = {}
    for unit, color in [OTHER] + [(unit, color) for unit, _, color in UNITS]:
        cell_shapes[unit] = layer(color, color, 0, 0)
        for box in data["cells"].get(unit, []):
            cell_shapes[unit].insert(db.DBox(*box))
    keepout_shapes = layer(0xf0a0a0, 0xd02020, 7, 2)
    slice_shapes = layer(0x404040, 0x404040, 1, 2)
    die_shapes = layer(0x000000, 0x000000, 1, 2)
    text_shapes = layer(0x000000, 0x000000, 1, 1)

    def text(string, x, y, pixels):
        text_shapes.insert(db.DText(string, db.DTrans(x, y), pixels * pixel, 2))

    die_shapes.insert(db.DBox(die_x0, die_y0, die_x1, die_y1))
    for box in data["keepouts"]:
        keepout_shapes.insert(db.DBox(*box))
        text("keep-out", box[0] + 5 * pixel, (box[1] + box[3]) / 2 - 4 * pixel, 9)
    for name, box in sorted(data["slices"]):
        slice_shapes.insert(db.DBox(*box))
        text(name, box[0] + 6 * pixel, (box[1] + box[3]) / 2, 15)

    # legend below the die, units on the left
    counts[OTHER[0]] = len(data["cells"].get(OTHER[0], []))
    columns = [
        [(f"{unit}: {counts[unit]:,} cells", cell_shapes[unit]) for unit, _, _ in UNITS],
        [(f"{OTHER[0]}: {counts[OTHER[0]]:,} cells", cell_shapes[OTHER[0]]),
         ("rop_slice instance", slice_shapes),
         ("keep-out on every layer (blockage)", keepout_shapes)],
    ]
    for column, legend in enumerate(columns):
        for row, (string, shapes) in enumerate(legend):
            x = die_x0 + column * 0.4 * (die_x1 - die_x0)
            y = die_y0 - (row + 1) * 21 * pixel - 4 * pixel
            shapes.insert(db.DBox(x, y, x + 28 * pixel, y + 13 * pixel))
            text(string, x + 36 * pixel, y + 1 * pixel, 12)
    note_y = die_y0 - (max(len(legend) for legend in columns) + 1) * 21 * pixel - 4 * pixel
    text(f"{data['design']}, {os.path.basename(database)}, drawn by floorplan_image.py. "
         "Fill, tap and decap cells and all wires are left out.", die_x0, note_y, 10)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, dither, width in styles:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(index).layer}/0@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)
    box = db.DBox(die_x0, note_y, die_x1, die_y1).enlarged(margin * pixel, margin * pixel)
    height = int(round(WIDTH * box.height() / box.width()))
    if os.path.exists(out):
        os.remove(out)
    view.save_image_with_options(out, WIDTH, height, 0, 2, 0, box, False)
    if not os.path.isfile(out) or os.path.getsize(out) == 0:
        fail(f"{out} not written")
    print(f"{out}: {WIDTH} x {height} px, {os.path.getsize(out)} bytes")
    for unit, count in counts.items():
        print(f"{unit}: {count} cells")


def main(argv):
    if len(argv) == 4 and argv[1] == "--dump":
        dump(argv[2], argv[3])
        return
    if len(argv) != 3:
        fail("usage: floorplan_image.py DATABASE.odb OUT.png")
    draw(read(argv[1]), argv[1], argv[2])


if __name__ == "__main__":
    main(sys.argv)
