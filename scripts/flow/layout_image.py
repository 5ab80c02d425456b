#!/usr/bin/env python3
"""Render a DEF with its LEFs to a small PNG.

    layout_image.py OUT.png DEF LEF [LEF ...]

IMAGE_LAYERS names the layers drawn (default: outlines and M4 to M9). With
HEAT_MAP set to a file of "x0 y0 x1 y1 usage" lines (um), routing usage
is drawn over the layout in bands.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Cell outlines, the SRAM pin layer and the upper metals; M1 to M3 hide the
# picture at this size.
SHOWN = {
    "OUTLINE": 0x808080,
    "M4": 0x20a040,
    "M5": 0xd04040,
    "M6": 0x4060d0,
    "M7": 0xc0a000,
    "M8": 0x909090,
    "M9": 0x606060,
}


# usage bands and their colours
BANDS = [(0.6, 0xf0d000), (0.8, 0xf08000), (0.95, 0xe00000), (1.1, 0x700000)]


def add_heat_map(view, path):
    cellview = view.active_cellview()
    layout = cellview.layout()
    cell = cellview.cell
    layers = [layout.layer(db.LayerInfo(1100 + index, 0, f"USAGE_{low}")) for index, (low, _) in enumerate(BANDS)]
    with open(path) as stream:
        for line in stream:
            x0, y0, x1, y1, usage = (float(value) for value in line.split())
            band = None
            for index, (low, _) in enumerate(BANDS):
                if usage >= low:
                    band = index
            if band is not None:
                cell.shapes(layers[band]).insert(db.DBox(x0, y0, x1, y1))
    for index, (low, color) in enumerate(BANDS):
        props = lay.LayerPropertiesNode()
        props.source = f"{1100 + index}/0@1"
        props.fill_color = props.frame_color = color
        props.dither_pattern = 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)


def main(argv):
    out, def_file, lefs = argv[1], argv[2], argv[3:]
    width = int(os.environ.get("IMAGE_WIDTH", "900"))

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(name) for name in lefs]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (1000/0)"
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current().dup()
        base = props.source_name or ""
        name = props.name or base
        key = name.split(".")[0].split(" ")[0].split("/")[0]
        if key not in os.environ.get("IMAGE_LAYERS", " ".join(SHOWN)).split():
            props.visible = False
        elif os.environ.get("HEAT_MAP") and key != "OUTLINE":
            props.visible = False
        elif key in SHOWN and (name == key or name.endswith(".PIN") or "OUTLINE" in name):
            props.visible = True
            props.fill_color = props.frame_color = SHOWN[key]
            props.dither_pattern = 1 if key == "OUTLINE" else 2
            props.width = 1
        else:
            props.visible = False
        view.set_layer_properties(layers, props)
        layers.next()
    if os.environ.get("HEAT_MAP"):
        add_heat_map(view, os.environ["HEAT_MAP"])
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
    view.save_image(out, width, height)


if __name__ == "__main__":
    main(sys.argv)
