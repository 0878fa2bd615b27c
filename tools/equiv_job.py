#!/usr/bin/env python3
"""Write an equivalence job: the netlist copy without the given output ports, and the job file beside it."""

import argparse
import re
import shutil
from pathlib import Path


def drop_ports(text, ports):
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        if not header:
            raise SystemExit("no module header in the netlist")
        names = [name.strip() for name in header[1].split(",")]
        if port not in names:
            raise SystemExit(f"the netlist has no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        if not declaration.search(text):
            raise SystemExit(f"no output declaration of {port} in the netlist")
        text = declaration.sub(rf"\1wire\2{port};", text, count=1)
    return text


def open_values(findings):
    """Whether the reference leaves values open, which the checker must then let either way."""
    if not findings:
        return False
    kinds = {line.split()[0] for line in Path(findings).read_text().splitlines() if line.strip() and not line.startswith("/*")}
    return bool(kinds & {"x", "undriven", "full_case", "parallel_case"})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the job's folder; inputs go to its in/ folder")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--findings", help="the reference's findings; x, undriven and case hints make x a don't-care")
    parser.add_argument("--hints")
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_ports(netlist, args.remove_port))
    boxes = Path(args.reference + ".boxes")
    if Path(args.reference).resolve() != (inputs / "ref.v"):
        shutil.copy(args.reference, inputs / "ref.v")
        shutil.copy(boxes, inputs / "ref.v.boxes")
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values(args.findings) else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(args.clock) + "]",
        "control_rule: off",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.constant:
        lines.append("constants: {" + ", ".join(pair.replace("=", ": ") for pair in args.constant) + "}")
    if args.hints:
        hints = inputs / "stages"
        shutil.rmtree(hints, ignore_errors=True)
        shutil.copytree(args.hints, hints)
        lines.append("hints: ['in/stages']")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
