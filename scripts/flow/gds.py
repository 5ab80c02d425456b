#!/usr/bin/env python3
"""Merge a level's final DEF with the cell layouts into build/LEVEL/final.gds.

    gds.py LEVEL BUILD_DIR

The views come from BUILD_DIR/final_views.txt, written by the final stage.
The merge itself is OpenROAD-flow-scripts' def2stream, used where it lies.
"""
import os
import pathlib
import sys

import klayout.db as pya

flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
sys.path.insert(0, str(flow_home / "util"))
import def2stream  # noqa: E402
import generate_klayout_tech  # noqa: E402


def main(level, build):
    build = pathlib.Path(build)
    lefs, gds_files, allow_empty = [], [], []
    for line in (build / "final_views.txt").read_text().split("\n"):
        if not line.strip():
            continue
        kind, value = line.split(None, 1)
        {"lef": lefs, "gds": gds_files, "allow_empty": allow_empty}[kind].append(value)
    for path in lefs + gds_files:
        if not pathlib.Path(path).is_file():
            sys.exit(f"gds.py: missing view {path}")

    # The technology's LEF paths count from the DEF's folder.
    tech = build / "final.lyt"
    generate_klayout_tech.generate_klayout_tech(
        str(flow_home / "platforms/asap7/KLayout/asap7.lyt"), str(tech), lefs, str(build), [], True)
    # The top's keep-out is a placement blockage in the DEF, which the kit's
    # technology would stream to 31/0, a layer outside the kit's layer map.
    text = tech.read_text()
    if "<produce-placement-blockages>true<" not in text:
        sys.exit(f"gds.py: no placement blockage setting in {tech}")
    tech.write_text(text.replace("<produce-placement-blockages>true<", "<produce-placement-blockages>false<"))
    errors = def2stream.merge_gds(
        pya_mod=pya, tech_file=str(tech), layer_map="", in_def=str(build / "final.def"),
        design_name=level, in_files=" ".join(gds_files), seal_file="",
        out_file=str(build / "final.gds"), allow_empty="|".join(allow_empty))
    if errors:
        sys.exit(f"gds.py: {errors} errors in the merge")
    print(f"gds.py: wrote {build / 'final.gds'}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
