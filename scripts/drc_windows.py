#!/usr/bin/env python3
"""Count the distinct windows of the die that sign-off's DRC draws covered.

Each draw (a sign-off run, or one with another --seed) writes the windows that it checked as clipped GDS files
(drc/windowN.gds in its output folder). A window is known by the extent of its clipped shapes on every layer, so the
same window drawn twice gives the same key. The die boundary layer, which every window holds whole, is left out of
the key.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY = (235, 0)


def window_key(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    key = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        key.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not key:
        raise SystemExit(f"drc_windows: {path} holds no clipped shape")
    return tuple(sorted(key))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of sign-off runs on one layout")
    parser.add_argument("--windows", type=int, required=True, help="the die's number of windows, from the check's note")
    args = parser.parse_args()

    seen = set()
    for folder in args.folders:
        files = sorted(folder.glob("window*.gds"))
        if not files:
            sys.exit(f"drc_windows: {folder} holds no window GDS")
        keys = {window_key(path) for path in files}
        if len(keys) != len(files):
            sys.exit(f"drc_windows: {folder} holds {len(files)} windows but only {len(keys)} distinct ones")
        new = len(keys - seen)
        seen |= keys
        print(f"drc windows: {folder}: {len(files)} windows, {new} not in an earlier draw")
    print(f"drc windows: {len(seen)} distinct of the die's {args.windows} ({100.0 * len(seen) / args.windows:.1f}%) "
          f"in {len(args.folders)} draws")


if __name__ == "__main__":
    main()
