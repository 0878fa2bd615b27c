#!/usr/bin/env python3
"""Draw the placed block as a small picture: cells, scan flops, macros and the pins on the edges."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import footprint, read_def, read_lefs  # noqa: E402

# layer number, fill colour, frame colour
LOOKS = {
    "outline": (1, None, "#404040"),
    "cells": (2, "#a8adb3", None),
    "flops": (3, "#4a78c2", None),
    "macros": (4, "#8cc084", "#3d6b35"),
    "ingress": (5, "#00a0c0", None),
    "egress": (6, "#e07020", None),
    "north": (7, "#c03090", None),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--height", type=int, default=640, help="picture height in pixels")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    sizes, block_pins = read_lefs(args.lef)
    placed = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("oen")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in LOOKS.items()}

    x0, y0, x1, y1 = placed["die"]
    top.shapes(layers["outline"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                   db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))
    for component in placed["components"]:
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        kind = "macros" if master in block_pins else "flops" if master.startswith("SDF") else "cells"
        top.shapes(layers[kind]).insert(db.DBox(*footprint(component, sizes)))
    for pin in placed["pins"]:
        kind = "ingress" if pin["name"].startswith("s_axis") else "egress" if pin["name"].startswith("m_axis") else "north"
        if kind == "north":
            box = db.DBox(pin["x"] - 0.15, y1 - 2.0, pin["x"] + 0.15, y1)
        else:
            box = db.DBox(x0, pin["y"] - 0.15, x0 + 2.0, pin["y"] + 0.15)
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for name, (number, fill, frame) in LOOKS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.dither_pattern = 0 if fill else 1
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.frame_color = int((frame or fill)[1:], 16)
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
    width = int(args.height * (x1 - x0 + 4) / (y1 - y0 + 4))
    view.save_image_with_options(str(args.output), width, args.height, 0, 2, 0, db.DBox(), False)
    print(f"draw_placement: {args.output} {args.output.stat().st_size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
