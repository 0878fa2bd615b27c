#!/usr/bin/env python3
"""Write the cell models that a gate-level simulation of a netlist needs.

The kit ships Verilog for its RVT cells only. Every cell of the netlist is taken from the RVT model of the same
cell, renamed to the netlist's threshold suffix (L, R or SL), because the threshold changes timing and not
function. The UDPs are written once. Cells named with --skip come from the project's own models. Physical
cells without function (tap, fill, decap) take the platform's empty modules.
"""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s+\S", re.MULTILINE)
MODULE = re.compile(r"^module\s+([A-Za-z0-9_]+)\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^primitive\s+([A-Za-z0-9_]+)\b.*?^endprimitive\b", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--skip", action="append", default=[], help="a cell that another model file defines")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    # kit modules and primitives by name
    modules = {}
    primitives = {}
    sources = sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"gate_cells.py: no RVT cell models in {args.kit}")
    # tap, fill and decap cells, which have no function
    sources += sorted(args.kit.glob("empty.v"))
    for source in sources:
        text = source.read_text()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    # cells of the netlist
    used = sorted(set(CELL.findall(args.netlist.read_text())) - set(args.skip))
    if not used:
        sys.exit(f"gate_cells.py: {args.netlist} instantiates no ASAP7 cell")
    missing = []
    parts = ["`timescale 1ns/10ps", ""]
    parts += [primitives[name] + "\n" for name in sorted(primitives)]
    for cell in used:
        base, suffix = re.fullmatch(r"(.*_ASAP7_75t_)(L|R|SL)", cell).groups()
        model = modules.get(base + "R")
        if model is None:
            missing.append(cell)
            continue
        model = re.sub(r"^module\s+" + re.escape(base + "R") + r"\b", "module " + cell, model, count=1)
        parts += ["`celldefine", model, "`endcelldefine", ""]
    if missing:
        sys.exit(f"gate_cells.py: the kit has no RVT model for {' '.join(missing)}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(parts))
    print(f"gate_cells.py: {len(used)} cells, {len(primitives)} primitives in {args.output}")


if __name__ == "__main__":
    main()
