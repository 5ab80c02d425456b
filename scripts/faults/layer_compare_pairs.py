#!/usr/bin/env python3
"""Write A1 stand-ins from a level's A0 GDS, to see the layer compare pass and fail.

    layer_compare_pairs.py LEVEL A0.gds OUT_DIR

metal.gds    an M3 wire, a V2 cut on it and an M5 label added
moved.gds    one logic cell moved four sites to the right
added.gds    one inverter added
edited.gds   a gate shape added inside INVx1_ASAP7_75t_R, which every
             instance of it then carries
unknown.gds  a box on layer 63/0, which the kit does not define
"""
import pathlib
import sys

import klayout.db as db


def read(path, level):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.cell(level)


def um(layout, x, y):
    return db.Point(round(x / layout.dbu), round(y / layout.dbu))


def box(layout, left, bottom, right, top):
    return db.Box(um(layout, left, bottom), um(layout, right, top))


def first_logic_instance(cell):
    for instance in cell.each_inst():
        name = instance.cell.name
        if name.startswith(("NAND2x", "NOR2x", "AO21x")) and "ASAP7" in name:
            return instance
    raise SystemExit("no logic cell found in the top cell")


def main(level, source, out):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)

    # metal only, near the outline's middle
    layout, cell = read(source, level)
    m3 = layout.layer(30, 0)
    v2 = layout.layer(25, 0)
    m5_label = layout.layer(50, 2)
    cell.shapes(m3).insert(box(layout, 60.000, 40.000, 60.072, 45.000))
    cell.shapes(v2).insert(box(layout, 60.000, 44.928, 60.072, 45.000))
    cell.shapes(m5_label).insert(db.Text("eco_probe", db.Trans(um(layout, 60.036, 44.964))))
    layout.write(str(out / "metal.gds"))
    print(f"metal.gds: M3 wire (60.000, 40.000) to (60.072, 45.000), V2 cut, M5 label eco_probe")

    layout, cell = read(source, level)
    instance = first_logic_instance(cell)
    before = instance.dcplx_trans.disp
    instance.transform(db.Trans(round(4 * 0.054 / layout.dbu), 0))
    layout.write(str(out / "moved.gds"))
    print(f"moved.gds: {instance.cell.name} at {before} moved by 0.216 um")

    layout, cell = read(source, level)
    inverter = layout.cell("INVx1_ASAP7_75t_R")
    if inverter is None:
        raise SystemExit("INVx1_ASAP7_75t_R not in the GDS")
    cell.insert(db.CellInstArray(inverter.cell_index(), db.Trans(um(layout, 2.160, 2.160))))
    layout.write(str(out / "added.gds"))
    print("added.gds: INVx1_ASAP7_75t_R at (2.160, 2.160)")

    layout, cell = read(source, level)
    inverter = layout.cell("INVx1_ASAP7_75t_R")
    inverter.shapes(layout.layer(7, 0)).insert(box(layout, 0.0, 0.0, 0.02, 0.02))
    layout.write(str(out / "edited.gds"))
    print("edited.gds: gate box (0, 0) to (0.02, 0.02) um inside INVx1_ASAP7_75t_R")

    layout, cell = read(source, level)
    cell.shapes(layout.layer(63, 0)).insert(box(layout, 10.0, 10.0, 11.0, 11.0))
    layout.write(str(out / "unknown.gds"))
    print("unknown.gds: box on 63/0")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
