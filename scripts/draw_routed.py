#!/usr/bin/env python3
"""Draw the routed block as a small picture: the cells pale in the colour of their unit, the macros framed, and
over them the signal wires that join two units or reach a port, each metal layer in its own colour, with the
clock wires in black and a legend beside the die.

Cells take their units as in draw_placement.py. Wires within one unit are left out, and so are wire pieces
shorter than 2 um (clock wires shorter than 5 um), vias, and M1 to M3, which together would cover the die at
this size. The power grid (the special nets of the DEF), fillers, taps and decaps are not drawn.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import footprint, read_def, read_lefs  # noqa: E402
from draw_placement import (CLOCK, CLOCK_TREE, MACRO_FRAME, PINS, TEXT_LOOK, UNATTRIBUTED, UNITS, draw_cells,  # noqa: E402
                            add_legend, cell_counts, cell_units, legend_width, read_nets, save_picture)

WIRE_COLOURS = {"M4": "#1f4e99", "M5": "#17803d", "M6": "#6a3d9a", "M7": "#c0141c"}
CLOCK_WIRE = "#000000"
SHORTEST_WIRE = 2.0
SHORTEST_CLOCK_WIRE = 5.0
PALE = 0.3
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def pale(colour):
    channels = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{round(value + (255 - value) * PALE):02x}" for value in channels)


def read_widths(paths):
    """Default width of every layer of the technology LEF, in microns."""
    widths = {}
    for path in paths:
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and words[1] == layer:
                layer = None
    return widths


def wires(statement, units):
    """(layer, x0, y0, x1, y1, length) in microns of every wire piece of a net's routing."""
    routing = statement.partition("+ ROUTED")[2]
    unread = re.search(r"\b(VIRTUAL|MASK|SHAPE|STYLE)\b", routing)
    if unread:
        raise SystemExit(f"draw_routed: {unread.group(1)} in the routing of {statement.split()[1]} is not read")
    for part in re.split(r"\bNEW\b", routing):
        words = part.split(None, 1)
        if len(words) < 2:
            continue
        layer, rest = words
        x = y = None
        for match in POINT.finditer(rest.partition("RECT")[0]):
            next_x = x if match.group(1) == "*" else int(match.group(1)) / units
            next_y = y if match.group(2) == "*" else int(match.group(2)) / units
            if x is not None:
                yield layer, x, y, next_x, next_y, abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--height", type=int, default=1250, help="picture height in pixels")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    sizes, blocks = read_lefs(args.lef)
    widths = read_widths(args.lef)
    placed = read_def(args.def_file)
    with open(args.def_file) as stream:
        units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", stream.read(4096)).group(1))

    # wires and connections in one pass over the nets
    nets = []
    pieces = []
    for _, use, pins, statement in read_nets(args.def_file):
        nets.append((use, pins))
        shortest = SHORTEST_CLOCK_WIRE if use == "CLOCK" else SHORTEST_WIRE
        pieces.append([piece for piece in wires(statement, units_per_micron)
                       if piece[5] >= shortest and (use == "CLOCK" or piece[0] in WIRE_COLOURS)])
    masters, units = cell_units(placed, blocks, nets, args.lef)
    lines = cell_counts(units, masters)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("oen")
    # (layer, fill, frame), drawn in this order, the last on top
    looks = [("outline", "#404040", None), ("unattributed", pale(UNATTRIBUTED[1]), None),
             ("clock", pale(CLOCK_TREE[1]), None)]
    looks += [(f"unit{index}", pale(colour), None) for index, (_, _, colour) in enumerate(UNITS)]
    looks += [(f"macro{index}", pale(colour), MACRO_FRAME) for index, (_, _, colour) in enumerate(UNITS)]
    looks += [(layer, colour, None) for layer, colour in WIRE_COLOURS.items()]
    looks += [("clock wire", CLOCK_WIRE, None)]
    looks += [(f"pins{index}", colour, None) for index, (_, _, colour) in enumerate(PINS)]
    looks += [("macro key", "#ffffff", MACRO_FRAME), TEXT_LOOK]
    layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(looks)}

    lengths = dict.fromkeys(list(WIRE_COLOURS) + ["clock wire"], 0.0)
    for (use, pins), kept in zip(nets, pieces):
        reached = {units.get(instance) for instance, _ in pins} - {None, CLOCK}
        port = any(instance == "PIN" for instance, _ in pins)
        if use != "CLOCK" and len(reached) < 2 and not port:
            continue
        for layer, x0, y0, x1, y1, length in kept:
            half = widths[layer] / 2
            target = "clock wire" if use == "CLOCK" else layer
            top.shapes(layers[target]).insert(
                db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            lengths[target] += length
    if not all(lengths.values()):
        raise SystemExit(f"draw_routed: no wire drawn on {', '.join(k for k, v in lengths.items() if not v)}")

    draw_cells(top, layers, placed, masters, blocks, units, sizes)
    x0, y0, x1, y1 = placed["die"]

    keys = [(f"unit{index}", name) for index, (name, _, _) in enumerate(UNITS)]
    keys += [("macro key", "macros, framed"), ("clock", CLOCK_TREE[0]), ("unattributed", UNATTRIBUTED[0])]
    keys += [(None, ""), (None, "wires between units or"), (None, "to ports, from 2 um:")]
    keys += [(layer, layer) for layer in WIRE_COLOURS]
    keys += [("clock wire", "clock, from 5 um")]
    keys += [(None, "")] + [(f"pins{index}", name) for index, (name, _, _) in enumerate(PINS)]
    keys += [(None, ""), (None, "cells in the unit of the"), (None, "nearest named registers"),
             (None, "power grid, fillers and"), (None, "taps not drawn")]
    step = (y1 - y0) / 32.0
    left = x1 + 8.0
    add_legend(top, layers, keys, left, y1 - 4.0, step)
    width = legend_width(keys, step, y1 - y0 + 4, args.height)
    # no oversampling: the file stays a third the size, and one-pixel wires keep their colour
    save_picture(layout, looks, db.DBox(x0 - 2, y0 - 2, left + width, y1 + 2), args.height, args.output, 1)
    print("\n".join(f"draw_routed: {line}" for line in lines))
    print("draw_routed: wires drawn " + ", ".join(f"{layer} {length:.0f} um" for layer, length in lengths.items()))
    print(f"draw_routed: {args.output} {args.output.stat().st_size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
