#!/usr/bin/env python3
"""Hold the placed block to the floorplan and scan rules of the specification."""

import argparse
import json
import re
import shutil
import sys
import tempfile
from pathlib import Path

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
ROW_FOR_TAPS = 14.0
SITE_WIDTH = 0.054
EDGE_TOLERANCE = 0.5
ASPECT_TOLERANCE = 0.005
UTILIZATION_TOLERANCE = 2.0
SYNCHRONIZER_FIRST = re.compile(r"^(.*)\.meta(\$.*)?$")


class Failure(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            elif value.startswith('"') and value.endswith('"'):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    """Size of every macro and site, and the centres of the signal pins of the block macros."""
    sizes = {}
    pins = {}
    blocks = set()
    for path in paths:
        macro = None
        site = None
        pin = None
        use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif words[0] == "SITE" and not macro and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and (macro or site):
                sizes[macro or site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "CLASS" and macro and words[1].rstrip(";") == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1].rstrip(";")
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[macro].append(((x0 + x1) / 2, (y0 + y1) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, {macro: centres for macro, centres in pins.items() if macro in blocks}


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((match.group(1), x / units, y / units, count_x * step_x / units, count_y, step_y / units))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) / units, "y": int(y) / units, "orient": orient})
        elif entry.strip().startswith("-"):
            raise Failure(f"unplaced or unread component: {entry.strip()[:80]}")

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        if not entry.strip().startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not layer or not placed:
            raise Failure(f"pin {name} is not placed")
        pins.append({"name": name, "layer": layer.group(1), "x": int(placed.group(1)) / units, "y": int(placed.group(2)) / units})

    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "routed_layers": routed_layers}


def row_boxes(layout, sizes):
    boxes = []
    for site, x, y, width, count, step in layout["rows"]:
        height = sizes[site][1]
        boxes.append((x, y, x + width, y + height + (count - 1) * step))
    return boxes


def layer_range(text):
    first, _, last = text.partition("-")
    last = last or first
    return [f"M{index}" for index in range(int(first[1:]), int(last[1:]) + 1)]


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def interface_order():
    ingress = ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast"]
    egress = []
    for lane in range(31, -1, -1):
        ingress += [f"s_axis_tkeep[{lane}]"] + [f"s_axis_tdata[{bit}]" for bit in range(8 * lane + 7, 8 * lane - 1, -1)]
        egress += [f"m_axis_tkeep[{lane}]"] + [f"m_axis_tdata[{bit}]" for bit in range(8 * lane + 7, 8 * lane - 1, -1)]
    egress += ["m_axis_tlast", "m_axis_tvalid", "m_axis_tready"]
    return ingress, egress


def check_outline(layout, settings, report):
    x0, y0, x1, y1 = layout["die"]
    aspect = (y1 - y0) / (x1 - x0)
    wanted = float(settings["die_aspect"])
    report(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, height over width {aspect:.4f}")
    if abs(aspect - wanted) > ASPECT_TOLERANCE * wanted:
        raise Failure(f"die height over width is {aspect:.4f}, not {wanted}")
    margin = float(settings["core_margin"])
    core = core_box(layout)
    expected = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    if any(abs(a - b) > 0.01 for a, b in zip(core, expected)):
        raise Failure(f"rows span {core}, not the core {expected}")


def core_box(layout):
    rows = layout["row_boxes"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_utilization(layout, settings, sizes, report):
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"]
               if not c["master"].startswith(("FILLER", "DECAP")))
    utilization = 100.0 * area / core_area
    target = 100.0 * float(settings["core_utilization"])
    frozen = bool(settings.get("frozen_die_width"))
    report(f"utilization {utilization:.2f}% of the core, target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f} points"
           + ("" if frozen else "; report only until the outline is frozen"))
    if frozen and abs(utilization - target) > UTILIZATION_TOLERANCE:
        raise Failure(f"utilization {utilization:.2f}% is outside {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}")


def macro_roles(layout, sizes, lef_pins):
    macros = [c for c in layout["components"] if lef_pins.get(c["master"])]
    roles = {"template": [], "pool": [], "egress": []}
    for macro in macros:
        if macro["master"] == "fakeregfile_128x64":
            roles["egress"].append(macro)
        elif "template" in macro["name"]:
            roles["template"].append(macro)
        elif "string" in macro["name"]:
            roles["pool"].append(macro)
        else:
            raise Failure(f"macro {macro['name']} ({macro['master']}) belongs to no unit")
    counts = {role: len(members) for role, members in roles.items()}
    if counts != {"template": 2, "pool": 4, "egress": 4}:
        raise Failure(f"macro counts {counts}")
    return macros, roles


def pin_side(macro, sizes, lef_pins):
    width = sizes[macro["master"]][0]
    mean_x = sum(x for x, _ in lef_pins[macro["master"]]) / len(lef_pins[macro["master"]])
    side = "west" if mean_x < width / 2 else "east"
    if macro["orient"] == "FN":
        side = "east" if side == "west" else "west"
    return side


def free_distance(macro_box, side, others, core):
    """Distance from a macro side to the core edge or the nearest macro beside it, and whether that is a macro."""
    x0, y0, x1, y1 = macro_box
    best, by_macro = (x0 - core[0], False) if side == "west" else (core[2] - x1, False)
    for other in others:
        if other[1] >= y1 or other[3] <= y0:
            continue
        gap = x0 - other[2] if side == "west" else other[0] - x1
        if 0 <= gap < best:
            best, by_macro = gap, True
    return best, by_macro


def check_macros(layout, settings, sizes, lef_pins, report):
    macros, roles = macro_roles(layout, sizes, lef_pins)
    core = core_box(layout)
    halo_x = float(settings["macro_halo_x"])
    boxes = {m["name"]: footprint(m, sizes) for m in macros}
    for macro in macros:
        box = boxes[macro["name"]]
        orient = ORIENTATIONS.get(macro["orient"], macro["orient"])
        if orient not in ("R0", "MY"):
            raise Failure(f"{macro['name']} is placed {orient}; only R0 and MY are allowed")
        if macro["status"] != "FIXED":
            raise Failure(f"{macro['name']} is not fixed")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            raise Failure(f"{macro['name']} leaves the core")
        for other in macros:
            if other is not macro and overlaps(box, boxes[other["name"]]):
                raise Failure(f"{macro['name']} overlaps {other['name']}")
        others = [boxes[m["name"]] for m in macros if m is not macro]

        # the pins face a channel with rows that keep their taps, or the open core
        side = pin_side(macro, sizes, lef_pins)
        distance, by_macro = free_distance(box, side, others, core)
        rows = distance - halo_x * (2 if by_macro else 1)
        if rows < ROW_FOR_TAPS:
            raise Failure(f"{macro['name']} faces its pins {side} into {distance:.2f} um, rows of {rows:.2f} um")

        # the back is flush with the core edge, or leaves rows long enough for taps
        back = "east" if side == "west" else "west"
        distance, by_macro = free_distance(box, back, others, core)
        rows = distance - halo_x * (2 if by_macro else 1)
        if distance > 1e-6 and 0 < rows < ROW_FOR_TAPS:
            raise Failure(f"{macro['name']} leaves rows of {rows:.2f} um on its {back} side, too short for taps")

        # signal pins on the M4 tracks, and their edges where the router reaches them from M5
        for _, pin_y in lef_pins[macro["master"]][:4]:
            offset = (macro["y"] + pin_y - 0.012) / 0.048
            if abs(offset - round(offset)) > 0.01:
                raise Failure(f"{macro['name']} pins lie off the M4 tracks")
        width = sizes[macro["master"]][0]
        for pin_x, _ in lef_pins[macro["master"]][:4]:
            centre = macro["x"] + (width - pin_x if macro["orient"] == "FN" else pin_x)
            offset = (centre - 0.012 - float(settings["m5_track_offset"]) - float(settings["macro_pin_offset"])) \
                / float(settings["m5_track_pitch"])
            if abs(offset - round(offset)) > 0.01:
                raise Failure(f"{macro['name']} pin edges lie {centre - 0.012:.3f} um, not "
                              f"{settings['macro_pin_offset']} um past an M5 track")

    for macro in roles["pool"] + roles["template"]:
        if macro["orient"] != "N":
            raise Failure(f"{macro['name']} must stand unmirrored with its pins west")
    east = core[2]
    for macro in roles["pool"]:
        if abs(boxes[macro["name"]][2] - east) >= SITE_WIDTH:
            raise Failure(f"string pool macro {macro['name']} is not in the column on the east edge")
    mirrored = [m for m in roles["egress"] if m["orient"] == "FN"]
    plain = [m for m in roles["egress"] if m["orient"] == "N"]
    if len(mirrored) != 2 or len(plain) != 2:
        raise Failure("the egress macros are not two MY and two R0")
    for macro in mirrored:
        box = boxes[macro["name"]]
        partners = [m for m in plain if abs(m["y"] - macro["y"]) < 1e-6 and boxes[m["name"]][0] > box[2]]
        if not partners:
            raise Failure(f"egress macro {macro['name']} has no R0 macro facing it across the channel")
    report(f"{len(macros)} macros: orientation, pin sides, channels and tracks as the floorplan wants")


def check_keepouts(layout, settings, sizes, lef_pins, report):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    zones = []
    for component in layout["components"]:
        if lef_pins.get(component["master"]):
            x0, y0, x1, y1 = footprint(component, sizes)
            zones.append((component["name"], (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    for component in layout["components"]:
        if lef_pins.get(component["master"]):
            continue
        box = footprint(component, sizes)
        for name, zone in zones:
            if overlaps(box, zone):
                raise Failure(f"{component['name']} lies in the keep-out of {name}")
    report(f"no cell within {halo_x} um (x) or {halo_y} um (y) of a macro")


def check_pins(layout, settings, report):
    x0, y0, x1, y1 = layout["die"]
    west_layers = settings["west_pin_layers"]
    north_layers = settings["north_pin_layers"]
    ingress, egress = interface_order()
    west, north = [], []
    for pin in layout["pins"]:
        if abs(pin["x"] - x0) <= EDGE_TOLERANCE:
            west.append(pin)
            if pin["layer"] not in west_layers:
                raise Failure(f"pin {pin['name']} is on {pin['layer']}, not {west_layers}")
        elif abs(pin["y"] - y1) <= EDGE_TOLERANCE:
            north.append(pin)
            if pin["layer"] not in north_layers:
                raise Failure(f"pin {pin['name']} is on {pin['layer']}, not {north_layers}")
        else:
            raise Failure(f"pin {pin['name']} is on neither the west nor the north edge")
    order = [pin["name"] for pin in sorted(west, key=lambda pin: -pin["y"])]
    if order != ingress + egress:
        wrong = next(index for index, (a, b) in enumerate(zip(order + [None] * 999, ingress + egress)) if a != b)
        raise Failure(f"west pins leave the interface order at place {wrong}: {order[wrong:wrong + 2]}")
    middle = (y0 + y1) / 2
    positions = {pin["name"]: pin["y"] for pin in west}
    if min(positions[name] for name in ingress) <= middle or max(positions[name] for name in egress) >= middle:
        raise Failure("ingress pins are not all in the upper half of the west edge, or egress pins in the lower")
    report(f"{len(west)} stream pins on the west edge in the interface order, {len(north)} pins on the north edge")


def check_layers(layout, settings, report):
    signal = layer_range(settings["signal_layers"])
    clock = layer_range(settings["clock_layers"])
    power = settings["power_layers"]
    if not set(signal) <= set(SIGNAL_LAYERS) or not set(clock) <= set(SIGNAL_LAYERS):
        raise Failure(f"signals route on {signal}, clocks on {clock}; only M1 to M7 may carry them")
    if set(power) & set(SIGNAL_LAYERS) or set(power) & set(signal + clock):
        raise Failure(f"power layers {power} are shared with signals")
    pin_layers = {pin["layer"] for pin in layout["pins"]}
    if not pin_layers <= set(SIGNAL_LAYERS) or not layout["routed_layers"] <= set(SIGNAL_LAYERS):
        raise Failure(f"signal pins or wires on {sorted(pin_layers | layout['routed_layers'])}")
    report(f"signals on {signal[0]}-{signal[-1]}, clocks on {clock[0]}-{clock[-1]}, power alone on {' '.join(power)}")


def synchronizer_pairs(scan_flops):
    """Second stage of each synchronizer first stage among the scan flops, by the register names synthesis keeps."""
    pairs = {}
    for name in scan_flops:
        match = SYNCHRONIZER_FIRST.match(name)
        if match:
            second = f"{match.group(1)}.q{match.group(2) or ''}"
            if second not in scan_flops:
                raise Failure(f"synchronizer stage {name} has no second stage {second} among the scan flops")
            pairs[name] = second
    if not pairs:
        raise Failure("no synchronizer first stage found among the scan flops, so their order cannot be judged")
    return pairs


def check_chains(layout, settings, chains, report):
    count = int(settings["scan_chains"])
    balance = int(settings["scan_balance"])
    if chains.get("chains_count") != count or len(chains.get("chains", [])) != count:
        raise Failure(f"{len(chains.get('chains', []))} chains described, {count} wanted")
    scan_flops = {c["name"] for c in layout["components"] if c["master"].startswith("SDF")}
    pairs = synchronizer_pairs(scan_flops)
    lengths = []
    seen = set()
    for chain in chains["chains"]:
        elements = chain["elements"]

        # a first stage feeds its second stage alone, never a lockup latch, another flop or the scan output
        for element, following in zip(elements, elements[1:] + [None]):
            second = pairs.get(element["name"])
            if second and (following is None or following["name"] != second):
                raise Failure(f"chain {chain['index']}: synchronizer stage {element['name']} is followed by "
                              f"{following['name'] if following else 'the chain end'}, not {second}")

        flops = [e for e in elements if e["kind"] == "flop"]
        lengths.append(len(flops))
        if chain["length"] != len(flops):
            raise Failure(f"chain {chain['index']} claims {chain['length']} flops and lists {len(flops)}")
        if not elements or elements[-1]["kind"] != "output_gate":
            raise Failure(f"chain {chain['index']} does not end on its scan_en gate")
        if flops[-1].get("capture"):
            raise Failure(f"chain {chain['index']} ends on {flops[-1]['name']}, which captures a port or another clock")
        previous = None
        lockup = None
        for element in elements[:-1]:
            if element["kind"] == "lockup":
                if previous is None or lockup is not None or element["clock"] != previous["clock"]:
                    raise Failure(f"chain {chain['index']}: lockup {element['name']} is not between two clocks")
                lockup = element
                continue
            if previous is not None and element["clock"] != previous["clock"] and lockup is None:
                raise Failure(f"chain {chain['index']} passes from {previous['clock']} to {element['clock']} "
                              f"at {element['name']} without a lockup latch")
            if lockup is not None and element["clock"] == previous["clock"]:
                raise Failure(f"chain {chain['index']}: lockup {lockup['name']} between flops of one clock")
            if element["name"] in seen:
                raise Failure(f"{element['name']} is on two chains")
            seen.add(element["name"])
            previous, lockup = element, None
    spread = max(lengths) - min(lengths)
    if spread > balance:
        raise Failure(f"chains of {min(lengths)} to {max(lengths)} flops differ by {spread}, more than {balance}")
    if scan_flops != seen:
        missing = sorted(scan_flops - seen)[:3]
        extra = sorted(seen - scan_flops)[:3]
        raise Failure(f"chains and layout disagree: not on a chain {missing}, not in the layout {extra}")
    report(f"{count} chains of {min(lengths)} to {max(lengths)} flops, {chains.get('lockups')} lockup latches at clock changes, "
           f"{len(pairs)} synchronizer pairs whole")


def run_checks(paths, lef_paths, quiet=False):
    """Runs every rule, returns the names of the rules that failed."""
    def report(text):
        if not quiet:
            print(f"  {text}")

    sizes, lef_pins = read_lefs(lef_paths)
    settings = read_settings(paths["settings"])
    layout = read_def(paths["def"])
    layout["row_boxes"] = row_boxes(layout, sizes)
    chains = json.loads(Path(paths["chains"]).read_text())
    rules = [
        ("outline", lambda: check_outline(layout, settings, report)),
        ("utilization", lambda: check_utilization(layout, settings, sizes, report)),
        ("macros", lambda: check_macros(layout, settings, sizes, lef_pins, report)),
        ("keepouts", lambda: check_keepouts(layout, settings, sizes, lef_pins, report)),
        ("pins", lambda: check_pins(layout, settings, report)),
        ("layers", lambda: check_layers(layout, settings, report)),
        ("chains", lambda: check_chains(layout, settings, chains, report)),
    ]
    failed = []
    for name, rule in rules:
        try:
            rule()
            if not quiet:
                print(f"PASS {name}")
        except (Failure, KeyError, ValueError, IndexError, StopIteration) as error:
            failed.append(name)
            if not quiet:
                print(f"FAIL {name}: {error}")
    return failed, len(rules)


def damage_text(path, pattern, replacement, count=1, flags=re.M):
    text = Path(path).read_text()
    damaged, made = re.subn(pattern, replacement, text, count=count, flags=flags)
    if made == 0:
        raise Failure(f"self-test: no place for the damage {pattern!r} in {path}")
    Path(path).write_text(damaged)


def damage_json(path, change):
    data = json.loads(Path(path).read_text())
    change(data)
    Path(path).write_text(json.dumps(data))


def swap_west_pins(path):
    text = Path(path).read_text()
    pattern = r"(- s_axis_tdata\[7[01]\] [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)"
    first, second = list(re.finditer(pattern, text))[:2]
    text = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2)
            + text[second.end(2):])
    Path(path).write_text(text)


def move_beside_macro(path):
    text = Path(path).read_text()
    x, y = re.search(r"u_string_pool\S* fakeram_256x64 [^;]*?\+ FIXED \( (-?\d+) (-?\d+) \)", text).groups()
    damage_text(path, r"(SDFH\S+ [^;]*?\+ PLACED \( )\S+ \S+", rf"\g<1>{int(x) - 1500} {int(y) + 10000}")


def unbalance(data):
    chains = data["chains"]
    moved = [e for e in chains[0]["elements"] if e["kind"] == "flop"][:12]
    chains[0]["elements"] = [e for e in chains[0]["elements"] if e not in moved]
    chains[0]["length"] -= len(moved)
    chains[1]["elements"][-1:-1] = moved
    chains[1]["length"] += len(moved)


def drop_lockup(data):
    for chain in data["chains"]:
        lockups = [e for e in chain["elements"] if e["kind"] == "lockup"]
        if lockups:
            chain["elements"].remove(lockups[0])
            return
    raise Failure("self-test: no lockup latch to drop")


def capture_tail(data):
    [e for e in data["chains"][0]["elements"] if e["kind"] == "flop"][-1]["capture"] = True


def split_synchronizer(data):
    """Moves a second stage one place on, past a flop of its clock, so that only the pair rule breaks."""
    for chain in data["chains"]:
        elements = chain["elements"]
        for index, element in enumerate(elements[:-2]):
            following = elements[index + 2]
            if (SYNCHRONIZER_FIRST.match(element["name"]) and following["kind"] == "flop"
                    and following["clock"] == element["clock"]):
                elements[index + 1], elements[index + 2] = following, elements[index + 1]
                return
    raise Failure("self-test: no synchronizer pair with a flop of its clock after it")


DAMAGES = [
    ("outline", "square die", lambda p: damage_text(p["def"], r"^(DIEAREA \( \S+ \S+ \) \( (\S+) )\S+( \))", r"\1\2\3")),
    ("macros", "string pool macro turned R180",
     lambda p: damage_text(p["def"], r"(u_string_pool\S* fakeram_256x64 [^;]*?\+ FIXED \( \S+ \S+ \) )N", r"\1S", flags=re.S)),
    ("macros", "egress macro unmirrored",
     lambda p: damage_text(p["def"], r"(fakeregfile_128x64 [^;]*?\+ FIXED \( \S+ \S+ \) )FN", r"\1N", flags=re.S)),
    ("macros", "egress macro off its M5 track by 24 nm",
     lambda p: damage_text(p["def"], r"(fakeregfile_128x64 [^;]*?\+ FIXED \( )(\d+)( \S+ \) N)",
                           lambda m: f"{m.group(1)}{int(m.group(2)) + 24}{m.group(3)}", flags=re.S)),
    ("keepouts", "flop moved beside a macro", lambda p: move_beside_macro(p["def"])),
    ("pins", "two ingress pins swapped", lambda p: swap_west_pins(p["def"])),
    ("pins", "register port pin on the south edge",
     lambda p: damage_text(p["def"], r"(- cfg_req [^;]*?\+ (?:PLACED|FIXED) \( )\S+ \S+", r"\g<1>50000 0", flags=re.S)),
    ("layers", "signals allowed on M9", lambda p: damage_text(p["settings"], r"^set signal_layers \S+", "set signal_layers M2-M9")),
    ("utilization", "frozen outline at a far target",
     lambda p: damage_text(p["settings"], r'^set frozen_die_width .*$', "set frozen_die_width 1\nset core_utilization 0.30")),
    ("chains", "chains out of balance", lambda p: damage_json(p["chains"], unbalance)),
    ("chains", "lockup latch missing", lambda p: damage_json(p["chains"], drop_lockup)),
    ("chains", "chain ending on a capture flop", lambda p: damage_json(p["chains"], capture_tail)),
    ("chains", "synchronizer pair split by a flop", lambda p: damage_json(p["chains"], split_synchronizer)),
]


def self_test(paths, lef_paths):
    failed, _ = run_checks(paths, lef_paths, quiet=True)
    if failed:
        print(f"self-test: the undamaged inputs already fail {failed}")
        return 1
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for rule, what, damage in DAMAGES:
            copies = {key: Path(folder) / Path(path).name for key, path in paths.items()}
            for key, path in paths.items():
                shutil.copyfile(path, copies[key])
            damage(copies)
            failed, _ = run_checks(copies, lef_paths, quiet=True)
            caught = rule in failed
            missed += not caught
            print(f"{'caught' if caught else 'MISSED'} {what}: failed {', '.join(failed) or 'nothing'}")
    print(f"self-test: {len(DAMAGES) - missed} of {len(DAMAGES)} damaged inputs caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--self-test", action="store_true", help="damage copies of the inputs and expect each to fail")
    args = parser.parse_args()
    missing = [str(path) for path in [args.def_file, args.chains, args.settings, *args.lef] if not path.is_file()]
    if missing:
        print(f"check_floorplan: missing inputs: {' '.join(missing)}")
        return 1
    paths = {"def": args.def_file, "chains": args.chains, "settings": args.settings}
    if args.self_test:
        return self_test(paths, args.lef)
    failed, total = run_checks(paths, args.lef)
    print(f"floorplan: {total - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
