#!/usr/bin/env python3
"""Draw the placed block as a small picture: the units by their registers and macros, the other cells, the pins on the
edges, and a legend beside the die."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import footprint, read_def, read_lefs  # noqa: E402

# Units in the order of the data flow, each with the instance prefixes of its registers and macros and its colour.
# Synthesis keeps the unit in register and macro names only, so the logic between them is drawn as other cells.
UNITS = [
    ("ingress", ("u_ingress.",), "#4e79a7"),
    ("template store", ("u_template_store.",), "#59a14f"),
    ("offset engine", ("u_offset_engine.",), "#edc948"),
    ("string pool", ("u_string_pool.",), "#9c755f"),
    ("compactor", ("u_packer.u_compactor.", "u_packer."), "#e15759"),
    ("aligner", ("u_packer.u_aligner.",), "#f28e2b"),
    ("egress", ("u_egress.",), "#76b7b2"),
    ("register port", ("u_regs.",), "#b07aa1"),
    ("memory BIST", ("u_mbist.",), "#ff9da7"),
    ("TAP", ("u_tap.",), "#17becf"),
]
OTHER = ("other cells and buffers", "#d4d4d4")
PINS = [("ingress pins", "s_axis", "#4e79a7"), ("egress pins", "m_axis", "#76b7b2"), ("north pins", "", "#404040")]
MACRO_FRAME = "#202020"
TEXT = "#000000"


def unit_of(name):
    """Index of the unit that an instance name belongs to, the longest matching prefix winning, or None."""
    best, length = None, 0
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name.startswith(prefix) and len(prefix) > length:
                best, length = index, len(prefix)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--height", type=int, default=720, help="picture height in pixels")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    sizes, block_pins = read_lefs(args.lef)
    placed = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("oen")
    # (layer, fill, frame), drawn in this order, the last on top
    looks = [("outline", None, "#404040"), ("other", OTHER[1], None)]
    looks += [(f"unit{index}", colour, None) for index, (_, _, colour) in enumerate(UNITS)]
    looks += [(f"macro{index}", colour, MACRO_FRAME) for index, (_, _, colour) in enumerate(UNITS)]
    looks += [(f"pins{index}", colour, None) for index, (_, _, colour) in enumerate(PINS)]
    looks += [("macro key", "#ffffff", MACRO_FRAME), ("text", None, TEXT)]
    layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(looks)}

    x0, y0, x1, y1 = placed["die"]
    outline = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
    top.shapes(layers["outline"]).insert(db.DPath(outline, 0.4))
    counts = [0] * len(UNITS)
    for component in placed["components"]:
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = unit_of(component["name"])
        if master in block_pins:
            if unit is None:
                raise SystemExit(f"draw_placement: macro {component['name']} belongs to no unit")
            layer = f"macro{unit}"
        elif unit is None:
            layer = "other"
        else:
            layer = f"unit{unit}"
            counts[unit] += 1
        top.shapes(layers[layer]).insert(db.DBox(*footprint(component, sizes)))
    empty = [UNITS[index][0] for index, count in enumerate(counts) if count == 0]
    if empty:
        raise SystemExit(f"draw_placement: no register of {', '.join(empty)} in {args.def_file}")
    for pin in placed["pins"]:
        kind = next(index for index, (_, prefix, _) in enumerate(PINS) if pin["name"].startswith(prefix))
        if PINS[kind][1] == "":
            box = db.DBox(pin["x"] - 0.15, y1 - 2.0, pin["x"] + 0.15, y1)
        else:
            box = db.DBox(x0, pin["y"] - 0.15, x0 + 2.0, pin["y"] + 0.15)
        top.shapes(layers[f"pins{kind}"]).insert(box)

    # legend to the east of the die, one row a key, with macros shown as a framed key
    keys = [(f"unit{index}", name) for index, (name, _, _) in enumerate(UNITS)]
    keys += [("macro key", "macros, framed"), ("other", OTHER[0])]
    keys += [(f"pins{index}", name) for index, (name, _, _) in enumerate(PINS)]
    step = (y1 - y0) / 24.0
    left = x1 + 8.0
    for row, (layer, label) in enumerate(keys):
        top_edge = y1 - 4.0 - row * step
        top.shapes(layers[layer]).insert(db.DBox(left, top_edge - 0.6 * step, left + 0.9 * step, top_edge))
        text = db.DText(label, db.DTrans(db.DVector(left + 1.3 * step, top_edge - 0.6 * step)))
        top.shapes(layers["text"]).insert(text)
    # the legend's font is a bitmap of about 8 pixels a character, whatever the scale
    microns_per_pixel = (y1 - y0 + 4) / args.height
    legend_width = 1.3 * step + 8 * microns_per_pixel * max(len(label) for _, label in keys) + 4

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    for number, (name, fill, frame) in enumerate(looks):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.dither_pattern = 0 if fill else 1
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.frame_color = int((frame or fill)[1:], 16)
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(x0 - 2, y0 - 2, left + legend_width, y1 + 2)
    view.zoom_box(box)
    width = int(args.height * box.width() / box.height())
    view.save_image_with_options(str(args.output), width, args.height, 0, 2, 0, box, False)
    print(f"draw_placement: {args.output} {args.output.stat().st_size // 1024} KB, "
          + ", ".join(f"{name} {count}" for (name, _, _), count in zip(UNITS, counts)) + " registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
