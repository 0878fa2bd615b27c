#!/usr/bin/env python3
"""Draw the routed block from its GDS as a small picture of its lower signal metals, where the power grid has only rails."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# GDS layer, picture layer, fill colour
METALS = [
    ("M3", 30, 1, "#6f9fd0"),
    ("M4", 40, 2, "#e0a050"),
]
MACRO = (3, "#707070")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--height", type=int, default=640, help="picture height in pixels")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    source = db.Layout()
    source.read(str(args.gds))
    top = source.top_cell()
    box = top.dbbox()
    if box.empty():
        print(f"draw_layout: {args.gds} has an empty top cell", file=sys.stderr)
        return 1

    # flat copies of the metals and the macros' outlines, so that the picture holds no cell names
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    for name, number, layer, _ in METALS:
        shapes = db.Region(top.begin_shapes_rec(source.layer(number, 0)))
        if shapes.is_empty():
            print(f"draw_layout: no {name} in {args.gds}", file=sys.stderr)
            return 1
        canvas.shapes(picture.layer(layer, 0)).insert(shapes)
    for instance in top.each_inst():
        if instance.cell.name.startswith("fake"):
            canvas.shapes(picture.layer(MACRO[0], 0)).insert(instance.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    looks = [MACRO] + [(layer, fill) for _, _, layer, fill in reversed(METALS)]
    for layer, fill in looks:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.dither_pattern = 0
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(fill[1:], 16)
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box.enlarged(2.0, 2.0))
    width = int(args.height * (box.width() + 4) / (box.height() + 4))
    view.save_image_with_options(str(args.output), width, args.height, 0, 0, 0, db.DBox(), False)
    print(f"draw_layout: {args.output} {args.output.stat().st_size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
