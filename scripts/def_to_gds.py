"""Stream a routed DEF to GDS with the layout viewer's library, taking each cell's drawn layout from the kit's GDS.

Usage: def_to_gds.py --def D --lyt T --lef L... --gds G... [--black-box PATTERN...] OUT
"""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[],
                        help="cells that keep their LEF abstract, since the kit draws no layout for them")
    parser.add_argument("out")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # absolute LEF paths, since the technology's own are relative to the DEF's folder
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    drawn = {}
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            drawn.setdefault(cell.name, cell)

    replaced = 0
    boxes = []
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.name in drawn:
            cell.clear()
            cell.copy_tree(drawn[cell.name])
            replaced += 1
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            boxes.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1
    if replaced == 0:
        print("gds: no cell was taken from the kit's layouts", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds: {top.name}, {replaced} cells from the kit's layouts, black boxes {' '.join(sorted(boxes)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
