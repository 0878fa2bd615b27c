#!/usr/bin/env python3
"""Write a short excerpt of the hand-off reports: the timing summary of every mode, the port budgets as met, the worst
five paths of each report, the mean clock arrival, the clock trees and the static IR drop. A report without a section
that the excerpt takes, or with a number that cannot be read, fails it."""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

MODES = ("func", "shift", "capture", "mbist")
CHECKS = (("setup", "SS"), ("hold", "FF"))
CLOCKS = ("clk", "cfg_clk", "tck")
PORT_GROUPS = ("ingress_inputs", "ingress_ready", "egress_outputs", "egress_ready", "register_inputs",
               "register_outputs", "test_inputs", "test_output")
SCAN_GROUPS = ("scan_inputs", "scan_outputs")
IR_FILES = ("power", "workload", "bist")
NUMBER = r"[-+]?[0-9]+(?:\.[0-9]+)?"


class Failure(Exception):
    pass


def number(text, what):
    if not re.fullmatch(NUMBER, text):
        raise Failure(f"{what}: '{text}' is not a number")
    return float(text)


def sections(path, names):
    """The lines under each heading of a timing report, the heading being a line of its own."""
    lines = path.read_text().splitlines()
    found = {}
    current = None
    for line in lines[1:]:
        if line in names:
            current = line
            found[current] = []
        elif current is not None:
            found[current].append(line)
    missing = [name for name in names if name not in found]
    if missing:
        raise Failure(f"{path.name}: no section {', '.join(missing)}")
    return lines[0], found


def read_timing(path, mode, check, corner):
    head, parts = sections(path, ("summary", "clock arrival", "port budgets", "worst 50 paths"))
    if head != f"timing of mode {mode}, {check} at {corner}, on the extracted parasitics of the routed design":
        raise Failure(f"{path.name}: its first line names another mode or check: {head}")
    report = {"mode": mode, "check": check, "corner": corner}

    summary = "\n".join(parts["summary"])
    for key, pattern in (("wns", rf"^WNS (\S+) ps$"), ("tns", rf"^TNS (\S+) ps$")):
        match = re.search(pattern, summary, re.M)
        if not match:
            raise Failure(f"{path.name}: the summary gives no {key.upper()}")
        report[key] = number(match.group(1), f"{path.name} {key.upper()}")
    match = re.search(r"^failing endpoints (\S+) of (\S+)$", summary, re.M)
    if not match:
        raise Failure(f"{path.name}: the summary gives no count of failing endpoints")
    report["failing"] = int(number(match.group(1), f"{path.name} failing endpoints"))
    report["endpoints"] = int(number(match.group(2), f"{path.name} endpoints"))

    report["arrival"] = {}
    for line in parts["clock arrival"]:
        if line.strip():
            fields = line.split()
            if len(fields) != 3 or fields[2] != "ps":
                raise Failure(f"{path.name}: unread line of the clock arrival: {line}")
            report["arrival"][fields[0]] = number(fields[1], f"{path.name} arrival of {fields[0]}")
    missing = [clock for clock in CLOCKS if clock not in report["arrival"]]
    if missing:
        raise Failure(f"{path.name}: no mean arrival of {', '.join(missing)}")

    report["ports"] = {}
    rows = [line for line in parts["port budgets"] if line.strip()]
    if not rows or rows[0].split()[:3] != ["group", "dir", "clock"]:
        raise Failure(f"{path.name}: the port budgets have no header")
    for line in rows[1:]:
        fields = line.split()
        if len(fields) != 8:
            raise Failure(f"{path.name}: unread line of the port budgets: {line}")
        group, direction, clock = fields[:3]
        values = [number(value, f"{path.name} {group}") for value in fields[3:7]]
        report["ports"][group] = {"dir": direction, "clock": clock, "budget": values[0], "external": values[1],
                                  "slack": values[2], "pin": values[3], "port": fields[7]}
    expected = PORT_GROUPS + (SCAN_GROUPS if mode == "shift" else ())
    missing = [group for group in expected if group not in report["ports"]]
    if missing:
        raise Failure(f"{path.name}: no port budget of {', '.join(missing)}")

    paths = []
    block = None
    for line in parts["worst 50 paths"]:
        if line.startswith("Startpoint: "):
            block = {"start": line.split()[1]}
        elif block is not None and line.startswith("Endpoint: "):
            block["end"] = line.split()[1]
        elif block is not None and line.startswith("Path Group: "):
            block["group"] = line.split(": ", 1)[1]
        elif block is not None and re.search(r"slack \((MET|VIOLATED)\)", line):
            if not {"end", "group"} <= block.keys():
                raise Failure(f"{path.name}: a path without endpoint or group")
            block["slack"] = number(line.split()[0], f"{path.name} slack of a path")
            paths.append(block)
            block = None
    if len(paths) < 5:
        raise Failure(f"{path.name}: {len(paths)} whole paths under the worst 50, fewer than 5")
    report["paths"] = paths[:5]
    return report


def read_clocks(path):
    if not path.is_file():
        raise Failure(f"no clock report {path}")
    text = path.read_text()
    trees = []
    for corner in ("slow", "fast"):
        for clock in CLOCKS:
            match = re.search(rf"^clocks: design {corner} +{clock} +registers +(\d+) \((\d+) held\) insertion min +({NUMBER}) "
                              rf"mean +({NUMBER}) max +({NUMBER}) ps, skew +({NUMBER}) ps$", text, re.M)
            if not match:
                raise Failure(f"{path.name}: no insertion of {clock} at the {corner} corner")
            tree = {"corner": corner, "clock": clock, "registers": int(match.group(1)),
                    "insertion": tuple(float(value) for value in match.group(3, 4, 5)), "skew": float(match.group(6))}
            if clock != "tck":
                match = re.search(rf"^clocks: design {corner} +{clock} +port registers +(\d+), furthest ({NUMBER}) ps "
                                  r"from the mean at (\S+)$", text, re.M)
                if not match:
                    raise Failure(f"{path.name}: no port registers of {clock} at the {corner} corner")
                tree["port_registers"] = int(match.group(1))
                tree["furthest"] = float(match.group(2))
            trees.append(tree)
    return trees


def read_ir(directory, corners):
    cases = []
    for corner, name in ((corner, name) for corner in corners for name in IR_FILES):
        path = directory / corner / f"{name}.txt"
        if not path.is_file():
            raise Failure(f"no IR report {path}")
        found = []
        for line in path.read_text().splitlines():
            match = re.match(rf"^ir: (.+?) (VDD|VSS) ({NUMBER})% ({NUMBER}) mV at ({NUMBER}) mW, (within|over) the limit of "
                             rf"({NUMBER})%, worst at (.+)$", line)
            if match:
                found.append({"file": f"{corner}/{name}", "case": match.group(1), "net": match.group(2), "pct": float(match.group(3)),
                              "mw": float(match.group(5)), "verdict": match.group(6), "limit": float(match.group(7)),
                              "place": match.group(8)})
        names = {case["case"] for case in found}
        if not names:
            raise Failure(f"{corner}/{path.name}: no drop of any case")
        for case in sorted(names):
            nets = {entry["net"] for entry in found if entry["case"] == case}
            if nets != {"VDD", "VSS"}:
                raise Failure(f"{corner}/{path.name}: {case} has no drop of {', '.join(sorted({'VDD', 'VSS'} - nets))}")
        if name == "bist" and len(names) < 2:
            raise Failure(f"{corner}/{path.name}: {len(names)} BIST case, fewer than the two groups")
        cases += found
    return cases


def read_pins(path):
    """Signal pins of the abstract by bus: count, edge, layers and span along the edge, and the supply straps."""
    if not path.is_file():
        raise Failure(f"no abstract {path}")
    text = path.read_text()
    size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", text, re.M)
    if not size:
        raise Failure(f"{path.name}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    buses = {}
    supplies = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.M | re.S):
        name, body = match.groups()
        shapes = re.findall(rf"LAYER (\S+) ;\s*RECT\s+({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", body)
        if not shapes:
            raise Failure(f"{path.name}: pin {name} has no shape")
        if "USE POWER" in body or "USE GROUND" in body:
            supplies[name] = {"layers": sorted({shape[0] for shape in shapes}), "straps": len(re.findall(r"\bRECT\b", body))}
            continue
        layer, x0, y0, x1, y1 = shapes[0][0], *(float(value) for value in shapes[0][1:])
        if x0 <= 0.0:
            edge, place = "west", (y0 + y1) / 2
        elif y1 >= height:
            edge, place = "north", (x0 + x1) / 2
        elif x1 >= width:
            edge, place = "east", (y0 + y1) / 2
        elif y0 <= 0.0:
            edge, place = "south", (x0 + x1) / 2
        else:
            raise Failure(f"{path.name}: pin {name} is on no edge")
        bus = buses.setdefault(re.sub(r"\[\d+\]$", "", name), {"count": 0, "edges": set(), "layers": set(), "places": []})
        bus["count"] += 1
        bus["edges"].add(edge)
        bus["layers"].add(layer)
        bus["places"].append(place)
    if not buses or {"VDD", "VSS"} - supplies.keys():
        raise Failure(f"{path.name}: no signal pins, or no VDD and VSS")
    return {"width": width, "height": height, "buses": buses, "supplies": supplies}


def collect(timing_dir, clocks, ir_dir, corners, lef):
    reports = [read_timing(timing_dir / f"{mode}.{check}.rpt", mode, check, corner)
               for mode in MODES for check, corner in CHECKS]
    return {"timing": reports, "clocks": read_clocks(clocks), "ir": read_ir(ir_dir, corners), "pins": read_pins(lef),
            "views": lef.parent.as_posix()}


def render(data):
    out = ["Excerpt of the hand-off reports, generated by make views-excerpt (scripts/views_excerpt.py) from the",
           "reports of make views, make clocks, make ir-workload and make ir-bist. Do not edit it by hand.",
           "", "Timing on the extracted parasitics with the constraints' 5% OCV, one corner a session",
           f"({data['views']}/timing/MODE.CHECK.rpt). WNS is the worst slack, positive where every endpoint meets.", "",
           f"{'mode':8} {'check':6} {'corner':6} {'WNS (ps)':>9} {'TNS (ps)':>9}  failing endpoints"]
    for report in data["timing"]:
        out.append(f"{report['mode']:8} {report['check']:6} {report['corner']:6} {report['wns']:>+9.1f} "
                   f"{report['tns']:>9.1f}  {report['failing']} of {report['endpoints']}")

    out += ["", "Port budgets as met: the worst slack of each port group with the specification's budget outside",
            "(setup at SS) and with nothing outside (hold at FF). The room outside is the budget plus the setup slack.",
            "At the pins, from the clock's edge at its own port: setup and hold time of an input, longest (SS) and",
            "shortest (FF) clock-to-output time of an output.", "",
            f"{'mode':8} {'group':17} {'dir':6} {'clock':8} {'budget':>8} {'setup':>8} {'room':>8} {'hold':>8} "
            f"{'pin SS':>8} {'pin FF':>8}  (ps)"]
    by_key = {(report["mode"], report["check"]): report for report in data["timing"]}
    for mode in MODES:
        setup, hold = by_key[(mode, "setup")], by_key[(mode, "hold")]
        for group, port in setup["ports"].items():
            if group not in hold["ports"]:
                raise Failure(f"{mode}.hold.rpt: no port budget of {group}")
            early = hold["ports"][group]
            out.append(f"{mode:8} {group:17} {port['dir']:6} {port['clock']:8} {port['budget']:>8.1f} {port['slack']:>8.1f} "
                       f"{port['budget'] + port['slack']:>8.1f} {early['slack']:>8.1f} {port['pin']:>8.1f} {early['pin']:>8.1f}")

    out += ["", "Mean clock arrival at the registers, which the port budgets count from (ps)", "",
            f"{'mode':8} " + " ".join(f"{clock + ' ' + corner:>11}" for clock in CLOCKS for corner in ("SS", "FF"))]
    for mode in MODES:
        setup, hold = by_key[(mode, "setup")], by_key[(mode, "hold")]
        out.append(f"{mode:8} " + " ".join(f"{report['arrival'][clock]:>11.1f}" for clock in CLOCKS for report in (setup, hold)))

    out += ["", "Worst five paths of each report (slack in ps, path group, startpoint to endpoint)"]
    for report in data["timing"]:
        out += ["", f"{report['mode']} {report['check']} at {report['corner']}"]
        for path in report["paths"]:
            out.append(f"  {path['slack']:>9.1f}  {path['group']:11} {path['start']} -> {path['end']}")

    out += ["", "Clock trees (make clocks), insertion at the register clock pins (ps)", "",
            f"{'clock':8} {'corner':6} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}  port registers, furthest from the mean"]
    for tree in data["clocks"]:
        ports = f"{tree['port_registers']}, {tree['furthest']:.1f}" if "furthest" in tree else "-"
        low, mean, high = tree["insertion"]
        out.append(f"{tree['clock']:8} {tree['corner']:6} {tree['registers']:>9} {low:>7.1f} {mean:>7.1f} {high:>7.1f} "
                   f"{tree['skew']:>6.1f}  {ports}")

    pins = data["pins"]
    out += ["", f"Pins of the abstract (make views, {data['views']}/oen.lef), on a die of {pins['width']:.2f} x "
            f"{pins['height']:.2f} um; the span runs along the edge (y on the west edge, x on the north edge, um)", "",
            f"{'bus':14} {'pins':>5} {'edge':6} {'layers':8} {'span':>17}"]
    def order(item):
        edge = min(item[1]["edges"])
        return (edge, -max(item[1]["places"]) if edge in ("west", "east") else min(item[1]["places"]))

    for name, bus in sorted(pins["buses"].items(), key=order):
        span = f"{min(bus['places']):.3f} - {max(bus['places']):.3f}"
        out.append(f"{name:14} {bus['count']:>5} {'/'.join(sorted(bus['edges'])):6} {' '.join(sorted(bus['layers'])):8} {span:>17}")
    for name, supply in sorted(pins["supplies"].items()):
        out.append(f"{name:14} {supply['straps']:>5} straps on {' '.join(supply['layers'])}")

    out += ["", "Static IR drop (make ir-workload, make ir-bist), fed at the bumps, against the limit at the case's power", ""]
    for case in data["ir"]:
        out.append(f"{case['file'] + ': ' + case['case']:42} {case['net']} {case['pct']:5.2f}% at {case['mw']:6.1f} mW, "
                   f"{case['verdict']} {case['limit']:.2f}%, worst at {case['place']}")
    return "\n".join(out) + "\n"


# Damaged copies that must each fail: (label, file to damage, how)
def damage_cases():
    def drop_section(name):
        return lambda text: text.replace(f"\n{name}\n", "\n")

    def first_lines(count):
        return lambda text: "\n".join(text.splitlines()[:count]) + "\n"

    return [
        ("no summary", "timing/func.setup.rpt", drop_section("summary")),
        ("no worst paths", "timing/shift.hold.rpt", drop_section("worst 50 paths")),
        ("WNS unreadable", "timing/capture.setup.rpt", lambda text: re.sub(r"^WNS (\S+) ps$", r"WNS \1x ps", text, flags=re.M)),
        ("no failing count", "timing/mbist.hold.rpt", lambda text: re.sub(r"^failing endpoints.*\n", "", text, flags=re.M)),
        ("port group missing", "timing/func.hold.rpt", lambda text: re.sub(r"^egress_ready .*\n", "", text, flags=re.M)),
        ("scan group missing", "timing/shift.setup.rpt", lambda text: re.sub(r"^scan_outputs .*\n", "", text, flags=re.M)),
        ("port number unreadable", "timing/func.setup.rpt", lambda text: re.sub(r"^ingress_inputs(.*?) (\S+)(\s+\S+)$",
                                                                          r"ingress_inputs\1 n/a\3", text, flags=re.M)),
        ("paths cut short", "timing/mbist.setup.rpt", lambda text: text[:text.index("\nworst 50 paths\n") + 2000]),
        ("clock line missing", "clocks.txt", lambda text: re.sub(r"^clocks: design fast +tck .*\n", "", text, flags=re.M)),
        ("IR without VSS", "ir/FF/power.txt", lambda text: re.sub(r"^ir: .* VSS .*\n", "", text, flags=re.M)),
        ("IR empty", "ir/TT/bist.txt", first_lines(0)),
        ("abstract without VSS", "oen.lef", lambda text: re.sub(r"USE GROUND", "USE SIGNAL", text)),
    ]


def self_test(timing_dir, clocks, ir_dir, corners, lef):
    caught = 0
    cases = damage_cases()
    with tempfile.TemporaryDirectory() as scratch:
        root = Path(scratch)
        shutil.copytree(timing_dir, root / "timing", ignore=shutil.ignore_patterns("*.log"))
        shutil.copy(clocks, root / "clocks.txt")
        for corner in corners:
            (root / "ir" / corner).mkdir(parents=True)
            for name in IR_FILES:
                shutil.copy(ir_dir / corner / f"{name}.txt", root / "ir" / corner)
        shutil.copy(lef, root / "oen.lef")
        for label, name, damage in cases:
            target = root / name
            original = target.read_text()
            target.write_text(damage(original))
            if target.read_text() == original:
                raise Failure(f"self-test: the damage '{label}' left {name} as it was")
            try:
                collect(root / "timing", root / "clocks.txt", root / "ir", corners, root / "oen.lef")
            except Failure as failure:
                caught += 1
                print(f"views_excerpt: self-test {label}: caught ({failure})")
            else:
                print(f"views_excerpt: self-test {label}: the damaged copy passed")
            target.write_text(original)
    print(f"views_excerpt: self-test, {caught} of {len(cases)} damaged inputs caught")
    return caught == len(cases)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, type=Path, help="folder of the timing reports of make views")
    parser.add_argument("--clocks", required=True, type=Path, help="report of make clocks")
    parser.add_argument("--ir", required=True, type=Path, help="folder of the IR reports, a folder a corner")
    parser.add_argument("--corners", required=True, nargs="+", help="corners of the IR reports")
    parser.add_argument("--lef", required=True, type=Path, help="abstract of make views")
    parser.add_argument("--self-test", action="store_true", help="also see each kind of damaged report fail")
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()
    try:
        text = render(collect(args.timing, args.clocks, args.ir, args.corners, args.lef))
        if args.self_test and not self_test(args.timing, args.clocks, args.ir, args.corners, args.lef):
            return 1
    except (Failure, OSError) as failure:
        print(f"views_excerpt: {failure}", file=sys.stderr)
        return 1
    args.output.write_text(text)
    print(f"views_excerpt: {args.output}, {len(text.splitlines())} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
