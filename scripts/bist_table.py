#!/usr/bin/env python3
"""The memory BIST schedule of rtl/oen_mbist.sv as the drop analysis takes it.

The schedule is read from the controller's localparam lines (SINGLE_PORT, TWO_PORT, MACROS, LAST_GROUP,
MACRO_GROUP, MACRO_HALF) and from its selection rule. Each walk works the macros of its group; a 128-word
macro works only in the half of the walk that MACRO_HALF gives it, so a walk whose 128-word macros differ
between halves has two sets of working macros, and an empty set or one equal to an earlier set is left out.
flow/ir_bist.tcl reads the same lines for itself; `check` compares the table and the sets that a drop
report records with those of an RTL file, so that a report of one schedule never stands for another.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SELECTION = ("selected[m] = (group == MACRO_GROUP[m]) && ((m < SINGLE_PORT) || "
             "(address[7] == MACRO_HALF[m]));")
INTEGER = r"(\d+)"
LINES = {
    "SINGLE_PORT": rf"localparam\s+int\s+SINGLE_PORT\s*=\s*{INTEGER}\s*;",
    "TWO_PORT": rf"localparam\s+int\s+TWO_PORT\s*=\s*{INTEGER}\s*;",
    "MACROS": r"localparam\s+int\s+MACROS\s*=\s*(\d+|SINGLE_PORT\s*\+\s*TWO_PORT)\s*;",
    "LAST_GROUP": r"localparam\s+logic\s+LAST_GROUP\s*=\s*(1'b[01])\s*;",
    "MACRO_GROUP": r"localparam\s+logic\s*\[MACROS-1:0\]\s*MACRO_GROUP\s*=\s*(\d+'b[01_]+)\s*;",
    "MACRO_HALF": r"localparam\s+logic\s*\[MACROS-1:0\]\s*MACRO_HALF\s*=\s*(\d+'b[01_]+)\s*;",
}
RECORD = re.compile(r"^ir: bist table MACRO_GROUP = (\S+), MACRO_HALF = (\S+), SINGLE_PORT = (\d+), MACROS = (\d+), "
                    r"LAST_GROUP = (\S+), from (\S+) sha256 ([0-9a-f]{64})$")
NUMBER = r"[0-9]+(?:\.[0-9]+)?"


class Failure(Exception):
    pass


def literal_bits(literal, width, name, where):
    size, digits = literal.split("'b")
    digits = digits.replace("_", "")
    if int(size) != width or len(digits) != width:
        raise Failure(f"{where}: {name} = {literal} is not {width} bits wide")
    return [int(digit) for digit in reversed(digits)]


def read_rtl(path):
    """The schedule's constants, the file's digest and its sets."""
    if not path.is_file():
        raise Failure(f"no RTL file {path}")
    data = path.read_bytes()
    lines = data.decode().splitlines()
    values = {}
    for name, pattern in LINES.items():
        found = [line for line in lines if re.search(rf"\blocalparam\b.*\b{name}\s*=", line)]
        if not found:
            if name == "TWO_PORT":
                continue
            raise Failure(f"{path} gives no localparam {name}")
        if len(found) > 1:
            raise Failure(f"{path} gives localparam {name} {len(found)} times")
        match = re.fullmatch(rf"\s*{pattern}\s*(//.*)?", found[0])
        if not match:
            raise Failure(f"{path}: unparsed localparam line: {found[0].strip()}")
        values[name] = match.group(1)
    single_port = int(values["SINGLE_PORT"])
    if values["MACROS"].isdigit():
        macros = int(values["MACROS"])
    elif "TWO_PORT" in values:
        macros = single_port + int(values["TWO_PORT"])
    else:
        raise Failure(f"{path} gives no localparam TWO_PORT, which MACROS is built from")
    if not any(" ".join(line.split()) == SELECTION for line in lines):
        raise Failure(f"{path} has no selection rule '{SELECTION}', which the sets are built from")
    table = {
        "MACRO_GROUP": values["MACRO_GROUP"], "MACRO_HALF": values["MACRO_HALF"], "SINGLE_PORT": single_port,
        "MACROS": macros, "LAST_GROUP": values["LAST_GROUP"], "sha256": hashlib.sha256(data).hexdigest(),
    }
    group = literal_bits(table["MACRO_GROUP"], macros, "MACRO_GROUP", path)
    half = literal_bits(table["MACRO_HALF"], macros, "MACRO_HALF", path)
    table["sets"] = build_sets(group, half, single_port, int(table["LAST_GROUP"][-1]))
    return table


def build_sets(group, half, single_port, last_group):
    """(title, macros) of each distinct, non-empty set, walk by walk, low half first."""
    sets = []
    for walk in range(last_group + 1):
        halves = [tuple(m for m in range(len(group)) if group[m] == walk and (m < single_port or half[m] == side))
                  for side in (0, 1)]
        named = [("", halves[0])] if halves[0] == halves[1] else [(" low", halves[0]), (" high", halves[1])]
        for suffix, working in named:
            if working and working not in [macros for _, macros in sets]:
                sets.append((f"bist walk {walk + 1}{suffix} ({' '.join(map(str, working))})", working))
    return sets


def read_report(folder):
    """The recorded table, the sets of the timer's step and the drops of the grid's step."""
    power = folder / "bist.power.txt"
    grid = folder / "bist.txt"
    for path in (power, grid):
        if not path.is_file():
            raise Failure(f"no report {path}")
    records = [match for match in map(RECORD.match, power.read_text().splitlines()) if match]
    if len(records) != 1:
        raise Failure(f"{power}: {len(records)} lines of the BIST table, not one")
    record = records[0]
    titles = [match.group(1) for match in
              (re.match(rf"^ir: (bist walk .+?) macros ({NUMBER}) mW, BIST logic", line)
               for line in power.read_text().splitlines()) if match]
    drops = {}
    for line in grid.read_text().splitlines():
        match = re.match(rf"^ir: (bist walk .+?) (SS|TT|FF) (VDD|VSS) ({NUMBER})% ({NUMBER}) mV at ({NUMBER}) mW, "
                         rf"(within|over) the limit of ({NUMBER})%, worst at (\S+) \(", line)
        if match:
            drops[(match.group(1), match.group(3))] = {
                "corner": match.group(2), "pct": float(match.group(4)), "mw": float(match.group(6)),
                "verdict": match.group(7), "limit": float(match.group(8)), "pin": match.group(9)}
    return {"MACRO_GROUP": record.group(1), "MACRO_HALF": record.group(2), "SINGLE_PORT": int(record.group(3)),
            "MACROS": int(record.group(4)), "LAST_GROUP": record.group(5), "rtl": record.group(6),
            "sha256": record.group(7), "titles": titles, "drops": drops}


def same_value(first, second):
    return first.replace("_", "") == second.replace("_", "")


def check(rtl, folder):
    table = read_rtl(rtl)
    report = read_report(folder)
    power = folder / "bist.power.txt"
    for name in ("MACRO_GROUP", "MACRO_HALF", "LAST_GROUP"):
        if not same_value(report[name], table[name]):
            raise Failure(f"{power} was made from {name} = {report[name]}, but {rtl} gives {table[name]}")
    for name in ("SINGLE_PORT", "MACROS"):
        if report[name] != table[name]:
            raise Failure(f"{power} was made from {name} = {report[name]}, but {rtl} gives {table[name]}")
    if report["sha256"] != table["sha256"]:
        raise Failure(f"{power} was made from {report['rtl']} of sha256 {report['sha256'][:16]}, "
                      f"but {rtl} has sha256 {table['sha256'][:16]}")
    titles = [title for title, _ in table["sets"]]
    if report["titles"] != titles:
        raise Failure(f"{power} gives the sets {report['titles']}, but {rtl} gives {titles}")
    for title in titles:
        for net in ("VDD", "VSS"):
            if (title, net) not in report["drops"]:
                raise Failure(f"{folder / 'bist.txt'} gives no {net} drop of {title}")
    extra = sorted({title for title, _ in report["drops"]} - set(titles))
    if extra:
        raise Failure(f"{folder / 'bist.txt'} gives drops of {', '.join(extra)}, which {rtl} does not schedule")
    return table, report


def write(rtl, group, half, move, output):
    """A copy of the RTL with the two constants replaced, its schedule read back."""
    table = read_rtl(rtl)
    width = table["MACROS"]
    values = {"MACRO_GROUP": group or table["MACRO_GROUP"], "MACRO_HALF": half or table["MACRO_HALF"]}
    for name, value in values.items():
        digits = value.split("'b")[-1].replace("_", "")
        if not re.fullmatch(r"[01]+", digits) or len(digits) != width:
            raise Failure(f"{name} {value} is not {width} binary digits")
        values[name] = digits
    if move is not None:
        if not 0 <= move < width:
            raise Failure(f"no macro {move}")
        bits = list(values["MACRO_GROUP"])
        bits[width - 1 - move] = "1" if bits[width - 1 - move] == "0" else "0"
        values["MACRO_GROUP"] = "".join(bits)
    text = rtl.read_text()
    for name, digits in values.items():
        grouped = "_".join(digits[max(0, end - 4):end] for end in range(len(digits), 0, -4)[::-1])
        text, count = re.subn(rf"(\blocalparam\s+logic\s*\[MACROS-1:0\]\s*{name}\s*=\s*)\d+'b[01_]+(\s*;)",
                              lambda match: f"{match.group(1)}{width}'b{grouped}{match.group(2)}", text)
        if count != 1:
            raise Failure(f"{rtl}: {count} lines of {name} replaced, not one")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    return read_rtl(output)


def summary(study, names, corners):
    """One line a candidate and corner: each set's drop on both rails, and the worst set of each rail."""
    out = []
    for name in names:
        table = read_rtl(study / name / "oen_mbist.sv")
        out.append(f"{name}: MACRO_GROUP = {table['MACRO_GROUP']}, MACRO_HALF = {table['MACRO_HALF']}")
        for corner in corners:
            table, report = check(study / name / "oen_mbist.sv", study / name / corner)
            worst = {}
            for title, _ in table["sets"]:
                cells = []
                for net in ("VDD", "VSS"):
                    drop = report["drops"][(title, net)]
                    cells.append(f"{drop['pct']:.2f}")
                    if net not in worst or drop["pct"] > worst[net][1]["pct"]:
                        worst[net] = (title, drop)
                out.append(f"  {corner}  {title:34} {report['drops'][(title, 'VDD')]['mw']:6.1f} mW  "
                           f"VDD {cells[0]}%  VSS {cells[1]}%")
            for net in ("VDD", "VSS"):
                title, drop = worst[net]
                out.append(f"  {corner}  worst {net} {drop['pct']:.2f}% ({title}, {drop['pin']}), "
                           f"margin {drop['limit'] - drop['pct']:+.2f} points to {drop['limit']:.2f}%")
        out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    show = commands.add_parser("sets", help="print the table and the sets of an RTL file")
    show.add_argument("--rtl", required=True, type=Path)
    verify = commands.add_parser("check", help="compare a folder's bist.power.txt and bist.txt with an RTL file")
    verify.add_argument("--rtl", required=True, type=Path)
    verify.add_argument("--report", required=True, type=Path, nargs="+", help="folders of one corner's reports")
    copy = commands.add_parser("write", help="write a copy of an RTL file with another table")
    copy.add_argument("--rtl", required=True, type=Path)
    copy.add_argument("--group", help="MACRO_GROUP, binary digits of macro 9 down to 0")
    copy.add_argument("--half", help="MACRO_HALF, binary digits of macro 9 down to 0")
    copy.add_argument("--move-macro", type=int, help="move this macro to the other walk")
    copy.add_argument("-o", "--output", required=True, type=Path)
    compare = commands.add_parser("summary", help="compare the candidates' drops")
    compare.add_argument("--study", required=True, type=Path, help="folder of a folder per candidate")
    compare.add_argument("--candidates", required=True, nargs="+")
    compare.add_argument("--corners", required=True, nargs="+")
    compare.add_argument("-o", "--output", type=Path)
    args = parser.parse_args()

    try:
        if args.command == "sets":
            table = read_rtl(args.rtl)
            print(f"bist: {args.rtl} MACRO_GROUP = {table['MACRO_GROUP']}, MACRO_HALF = {table['MACRO_HALF']}")
            for title, _ in table["sets"]:
                print(f"bist: {title}")
        elif args.command == "check":
            for folder in args.report:
                table, _ = check(args.rtl, folder)
                print(f"bist: {folder} holds the table of {args.rtl} (MACRO_GROUP = {table['MACRO_GROUP']}, "
                      f"MACRO_HALF = {table['MACRO_HALF']}) and its {len(table['sets'])} sets")
        elif args.command == "write":
            table = write(args.rtl, args.group, args.half, args.move_macro, args.output)
            print(f"bist: {args.output} MACRO_GROUP = {table['MACRO_GROUP']}, MACRO_HALF = {table['MACRO_HALF']}, "
                  f"sets {', '.join(title for title, _ in table['sets'])}")
        else:
            text = summary(args.study, args.candidates, args.corners)
            if args.output:
                args.output.write_text(text + "\n")
            print(text)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"bist: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
