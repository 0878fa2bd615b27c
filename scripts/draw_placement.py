#!/usr/bin/env python3
"""Draw the placed block as a small picture: every cell in the colour of its unit, the macros framed, the pins
on the edges, and a legend beside the die.

Synthesis keeps a unit's name only on its registers, clock gates and macros. Every other cell takes the unit
of the nearest named cells in the netlist of the DEF, counted in nets passed. Where several units are equally
near, the unit that most of the cell's neighbours one net nearer carry wins, and then the first in the data
flow. Clock nets (USE CLOCK in the DEF, or reaching a clock pin of the cell library) are not followed, since
they join every unit. Cells whose only nets are clock nets form the clock tree, which has its own colour.
Grey is left for cells with no path to a named cell, such as a buffer between a port and a clock net.
Fillers, taps and decaps are not drawn.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import footprint, read_def, read_lefs  # noqa: E402

# units in the order of the data flow, each with the instance prefixes of its registers and macros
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
CLOCK_TREE = ("clock tree", "#202020")
UNATTRIBUTED = ("no path to a unit", "#c8c8c8")
PINS = [("ingress pins", "s_axis", "#4e79a7"), ("egress pins", "m_axis", "#76b7b2"), ("north pins", "", "#404040")]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACRO_FRAME = "#202020"
TEXT = "#000000"
# texts take the view's text colour, and the layer's white frame hides the dot that marks each text's origin
TEXT_LOOK = ("text", None, "#ffffff")
CLOCK = -1


def unit_of(name):
    """Index of the unit that an instance name belongs to, the longest matching prefix winning, or None."""
    best, length = None, 0
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name.startswith(prefix) and len(prefix) > length:
                best, length = index, len(prefix)
    return best


def read_clock_pins(paths):
    """(cell, pin) of every library pin with USE CLOCK."""
    pins = set()
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") == "CLOCK":
                pins.add((macro, pin))
            elif words[0] == "END" and words[1] == pin:
                pin = None
    return pins


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    """Each regular net of a DEF as (name, use, [(instance, pin)], statement), streamed; ports have instance PIN."""
    inside = False
    lines = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return
            lines.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = "".join(lines)
            lines = []
            head, _, _ = statement.partition(" + ")
            name = head.split()[1].replace("\\", "")
            use = re.search(r"\+ USE (\w+)", statement)
            pins = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head)]
            yield name, use.group(1) if use else "SIGNAL", pins, statement
    raise SystemExit(f"{path}: no NETS section")


def attribute(masters, nets, clock_pins):
    """Unit of every drawn cell: an index into UNITS, CLOCK for the clock tree, or None.

    masters maps each cell to its library cell, and nets holds (use, [(instance, pin)]) of each net.
    """
    names = list(masters)
    number = {name: index for index, name in enumerate(names)}
    unit = [unit_of(name) for name in names]
    followed = []
    on_clock = [0] * len(names)
    on_other = [0] * len(names)
    for use, pins in nets:
        cells = sorted({number[instance] for instance, _ in pins if instance in number})
        clock = use == "CLOCK" or any((masters.get(instance), pin) in clock_pins for instance, pin in pins)
        for cell in cells:
            if clock:
                on_clock[cell] += 1
            else:
                on_other[cell] += 1
        if not clock and len(cells) > 1:
            followed.append(cells)
    for cell in range(len(names)):
        if unit[cell] is None and on_clock[cell] and not on_other[cell]:
            unit[cell] = CLOCK

    nets_of = [[] for _ in names]
    for net, cells in enumerate(followed):
        for cell in cells:
            nets_of[cell].append(net)

    # nearest named cells first, one net further each round
    frontier = {cell for cell in range(len(names)) if unit[cell] is not None and unit[cell] != CLOCK}
    while frontier:
        votes = {}
        for net in {net for cell in frontier for net in nets_of[cell]}:
            tally = [0] * len(UNITS)
            for cell in followed[net]:
                if cell in frontier:
                    tally[unit[cell]] += 1
            for cell in followed[net]:
                if unit[cell] is None:
                    total = votes.setdefault(cell, [0] * len(UNITS))
                    for index, count in enumerate(tally):
                        total[index] += count
        for cell, total in votes.items():
            unit[cell] = max(range(len(UNITS)), key=lambda index: (total[index], -index))
        frontier = set(votes)
    return dict(zip(names, unit))


def cell_counts(units, masters):
    """Named and attributed cells of each unit, clock tree cells and unattributed cells, for the log."""
    named = [0] * len(UNITS)
    attributed = [0] * len(UNITS)
    clock = unattributed = 0
    for name, index in units.items():
        if index == CLOCK:
            clock += 1
        elif index is None:
            unattributed += 1
        elif unit_of(name) is not None:
            named[index] += 1
        else:
            attributed[index] += 1
    lines = [f"{label:16s} {named[index]:7d} named {attributed[index]:7d} attributed "
             f"{named[index] + attributed[index]:7d} cells" for index, (label, _, _) in enumerate(UNITS)]
    lines.append(f"{CLOCK_TREE[0]:16s} {clock:7d} cells")
    lines.append(f"{'unattributed':16s} {unattributed:7d} cells")
    lines.append(f"{'total':16s} {len(masters):7d} cells, fillers, taps and decaps left out")
    return lines


def cell_units(placed, blocks, nets, lef_files):
    """Cells to draw with their masters, and the unit of each, from the nets' (use, [(instance, pin)])."""
    masters = {component["name"]: component["master"] for component in placed["components"]
               if not component["master"].startswith(PHYSICAL)}
    for name, master in masters.items():
        if master in blocks and unit_of(name) is None:
            raise SystemExit(f"macro {name} belongs to no unit")
    named = {unit_of(name) for name in masters}
    empty = [label for index, (label, _, _) in enumerate(UNITS) if index not in named]
    if empty:
        raise SystemExit(f"no register of {', '.join(empty)} in the DEF")
    return masters, attribute(masters, nets, read_clock_pins(lef_files))


def add_legend(top, layers, keys, left, top_edge, step):
    """Keys of (layer, label) from top_edge down; text rows without a layer are notes."""
    for row, (layer, label) in enumerate(keys):
        edge = top_edge - row * step
        if not label:
            continue
        if layer:
            top.shapes(layers[layer]).insert(db.DBox(left, edge - 0.6 * step, left + 0.9 * step, edge))
        text = db.DText(label, db.DTrans(db.DVector(left + (1.3 * step if layer else 0), edge - 0.6 * step)))
        top.shapes(layers["text"]).insert(text)


def save_picture(layout, looks, box, height, output, oversampling=2):
    """Render the layers of looks, (name, fill, frame) in drawing order, into a PNG of the box."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-color", TEXT)
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (_, fill, frame) in enumerate(looks):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.dither_pattern = 0 if fill else 1
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.frame_color = int((frame or fill)[1:], 16)
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box)
    width = int(height * box.width() / box.height())
    view.save_image_with_options(str(output), width, height, 0, oversampling, 0, box, False)


def legend_width(keys, step, box_height, height):
    """Room that the legend takes to the east; the bitmap font is about 8 pixels a character at any scale."""
    microns_per_pixel = box_height / height
    return 1.3 * step + 8 * microns_per_pixel * max(len(label) for _, label in keys) + 4


def draw_cells(top, layers, placed, masters, blocks, units, sizes):
    """The die's outline, every placed cell on its unit's layer, and the pins on the edges."""
    x0, y0, x1, y1 = placed["die"]
    outline = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
    top.shapes(layers["outline"]).insert(db.DPath(outline, 0.4))
    for component in placed["components"]:
        name = component["name"]
        if name not in masters:
            continue
        unit = units[name]
        if component["master"] in blocks:
            layer = f"macro{unit}"
        elif unit is None:
            layer = "unattributed"
        elif unit == CLOCK:
            layer = "clock"
        else:
            layer = f"unit{unit}"
        top.shapes(layers[layer]).insert(db.DBox(*footprint(component, sizes)))
    for pin in placed["pins"]:
        kind = next(index for index, (_, prefix, _) in enumerate(PINS) if pin["name"].startswith(prefix))
        if PINS[kind][1] == "":
            box = db.DBox(pin["x"] - 0.15, y1 - 2.0, pin["x"] + 0.15, y1)
        else:
            box = db.DBox(x0, pin["y"] - 0.15, x0 + 2.0, pin["y"] + 0.15)
        top.shapes(layers[f"pins{kind}"]).insert(box)



def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--height", type=int, default=720, help="picture height in pixels")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    sizes, blocks = read_lefs(args.lef)
    placed = read_def(args.def_file)
    nets = [(use, pins) for _, use, pins, _ in read_nets(args.def_file)]
    masters, units = cell_units(placed, blocks, nets, args.lef)
    lines = cell_counts(units, masters)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("oen")
    # (layer, fill, frame), drawn in this order, the last on top
    looks = [("outline", "#404040", None), ("unattributed", UNATTRIBUTED[1], None), ("clock", CLOCK_TREE[1], None)]
    looks += [(f"unit{index}", colour, None) for index, (_, _, colour) in enumerate(UNITS)]
    looks += [(f"macro{index}", colour, MACRO_FRAME) for index, (_, _, colour) in enumerate(UNITS)]
    looks += [(f"pins{index}", colour, None) for index, (_, _, colour) in enumerate(PINS)]
    looks += [("macro key", "#ffffff", MACRO_FRAME), TEXT_LOOK]
    layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(looks)}

    draw_cells(top, layers, placed, masters, blocks, units, sizes)
    x0, y0, x1, y1 = placed["die"]

    # legend to the east of the die, with macros shown as a framed key
    keys = [(f"unit{index}", name) for index, (name, _, _) in enumerate(UNITS)]
    keys += [("macro key", "macros, framed")]
    if any(unit == CLOCK for unit in units.values()):
        keys += [("clock", CLOCK_TREE[0])]
    keys += [("unattributed", UNATTRIBUTED[0])]
    keys += [(f"pins{index}", name) for index, (name, _, _) in enumerate(PINS)]
    keys += [(None, ""), (None, "cells in the unit of the"), (None, "nearest named registers"),
             (None, "fillers and taps not drawn")]
    step = (y1 - y0) / 25.0
    left = x1 + 8.0
    add_legend(top, layers, keys, left, y1 - 4.0, step)
    width = legend_width(keys, step, y1 - y0 + 4, args.height)
    save_picture(layout, looks, db.DBox(x0 - 2, y0 - 2, left + width, y1 + 2), args.height, args.output)
    print("\n".join(f"draw_placement: {line}" for line in lines))
    print(f"draw_placement: {args.output} {args.output.stat().st_size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
