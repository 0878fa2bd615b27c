#!/usr/bin/env python3
"""Write the shift vectors and expected scan outputs of every chain from the scan chain description.

The description is the JSON file of the scan stitching step. Each chain is walked element by element: a flop
adds one shift cycle, a lockup latch and the output gate add none, and every element that inverts flips the
data. The walk must agree with the chain's own length, lockup count, inversion flag and clock segments, and a
lockup must stand at each change of clock and nowhere else.

The vectors shift a flush pattern (0011 repeated) through all chains, then a pseudo-random pattern of a
different seed for each chain, so that a wrong length or a chain on the wrong port changes the expected output.
A cycle is checked once the chain holds only shifted data.

--damage writes vectors from a deliberately wrong description, which the simulation must reject: length:N
drops the last flop of chain N, swap:A:B exchanges the descriptions of chains A and B (without numbers, chain 0
and the first chain that differs from it in length or inversion). --bypass-lockup writes a copy of the netlist
in which the first lockup latch is a buffer, which a shift with clk behind cfg_clk must reject. The chains
that the simulation must flag are printed as "damaged chains: ...".

--flops writes every flop in unload order: the chain, the strobe after the capture at which the flop's QN reaches
scan_out (0 before the first unload edge), whether the elements behind it invert that bit an odd number of times,
and the flop's name. --flip-capture writes a copy of a capture record with the bit of one flop inverted, and
--width-sdf an SDF file that asks one flop, whose bit the zero-delay capture changed, for a clock pulse longer than
the capture pulse; each prints the flop that the simulation must name as "damaged flop NAME of chain N".
"""

import argparse
import copy
import json
import re
import sys
from pathlib import Path

FLUSH = (0, 0, 1, 1)


class DescriptionError(Exception):
    pass


def walk(chain):
    """Shift delay and inversion of one chain, after checking the chain against its own summary."""
    name = f"chain {chain['index']}"
    delay = 0
    inverted = False
    lockups = 0
    segments = []
    previous_clock = None
    pending_lockup = False
    elements = chain["elements"]
    if not elements or elements[-1]["kind"] != "output_gate":
        raise DescriptionError(f"{name} does not end in its output gate")
    for position, element in enumerate(elements):
        kind = element["kind"]
        if kind == "flop":
            clock = element["clock"]
            if previous_clock is not None and clock != previous_clock and not pending_lockup:
                raise DescriptionError(f"{name} changes from {previous_clock} to {clock} at element {position} without a lockup latch")
            if clock != previous_clock:
                segments.append([clock, 0])
            segments[-1][1] += 1
            previous_clock = clock
            pending_lockup = False
            delay += 1
        elif kind == "lockup":
            if previous_clock is None or element["clock"] != previous_clock:
                raise DescriptionError(f"{name} has lockup {element['name']} that is not on the clock of the flop before it")
            next_flops = [e for e in elements[position + 1:] if e["kind"] == "flop"]
            if not next_flops or next_flops[0]["clock"] == previous_clock:
                raise DescriptionError(f"{name} has lockup {element['name']} where the clock does not change")
            pending_lockup = True
            lockups += 1
        elif kind == "output_gate":
            if position != len(elements) - 1:
                raise DescriptionError(f"{name} has an output gate before its end")
        else:
            raise DescriptionError(f"{name} has an element of unknown kind '{kind}'")
        if element["inverts"]:
            inverted = not inverted

    summary = {"length": delay, "lockups": lockups, "inverted": inverted,
               "segments": [{"clock": clock, "length": length} for clock, length in segments]}
    for key, value in summary.items():
        if chain[key] != value:
            raise DescriptionError(f"{name}: the description gives {key} {chain[key]}, its elements {value}")
    return delay, inverted


def check_description(description):
    chains = sorted(description["chains"], key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(description["chains_count"])):
        raise DescriptionError("chain indices are not 0 to chains_count - 1")
    for chain in chains:
        if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
            raise DescriptionError(f"chain {chain['index']} is not between scan_in and scan_out of its own index")
    walks = [walk(chain) for chain in chains]
    flops = sum(delay for delay, _ in walks)
    if flops != description["flops"]:
        raise DescriptionError(f"the description gives {description['flops']} flops, its chains {flops}")
    names = [e["name"] for chain in chains for e in chain["elements"] if e["kind"] == "flop"]
    if len(set(names)) != len(names):
        raise DescriptionError("a flop stands in more than one place")
    return walks


def damage(description, how, walks):
    """A wrong description, and the chains whose expected output it changes."""
    damaged = copy.deepcopy(description)
    chains = {chain["index"]: chain for chain in damaged["chains"]}
    kind, *numbers = how.split(":")
    numbers = [int(number) for number in numbers]
    if kind == "length" and len(numbers) <= 1:
        index = numbers[0] if numbers else 0
        chain = chains[index]
        flop = max(i for i, e in enumerate(chain["elements"]) if e["kind"] == "flop")
        del chain["elements"][flop]
        chain["length"] -= 1
        chain["inverted"] = not chain["inverted"]
        chain["segments"][-1]["length"] -= 1
        damaged["flops"] -= 1
        return damaged, [index]
    if kind == "swap" and len(numbers) in (0, 2):
        if not numbers:
            others = [index for index, walk in enumerate(walks) if walk != walks[0]]
            if not others:
                raise SystemExit("scan_sim.py: every chain has the length and inversion of chain 0, so no swap shows")
            numbers = [0, others[0]]
        first, second = numbers
        if walks[first] == walks[second]:
            raise SystemExit(f"scan_sim.py: chains {first} and {second} have the same length and inversion, so a swap does not show")
        for key in ("index", "scan_in", "scan_out"):
            chains[first][key], chains[second][key] = chains[second][key], chains[first][key]
        return damaged, [first, second]
    raise SystemExit(f"scan_sim.py: unknown damage '{how}'")


def bypass_lockup(description, netlist, output):
    """Copy of the netlist with a lockup latch replaced by a buffer; returns its chain.

    The latch taken is the first one on a passage from cfg_clk flops to clk flops, which the run with clk
    lagging cfg_clk exposes as a race.
    """
    for chain in sorted(description["chains"], key=lambda chain: chain["index"]):
        elements = chain["elements"]
        lockups = [element["name"] for position, element in enumerate(elements)
                   if element["kind"] == "lockup" and 0 < position < len(elements) - 1
                   and elements[position - 1]["clock"] == "cfg_clk" and elements[position + 1]["clock"] == "clk"]
        if lockups:
            break
    else:
        raise SystemExit("scan_sim.py: the description has no lockup latch from cfg_clk to clk")
    name = lockups[0]
    pattern_text = r"^ (DLLx\d+_ASAP7_75t_[A-Z]+) " + re.escape(name) + r"\s+\((.*?)\);"
    text = netlist.read_text()
    match = re.search(pattern_text, text, re.MULTILINE | re.DOTALL)
    if match is None:
        raise SystemExit(f"scan_sim.py: {netlist} has no lockup latch {name}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    buffer = f" BUFx2_ASAP7_75t_R {name} (.A({pins['D']}),\n    .Y({pins['Q']}));"
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text[:match.start()] + buffer + text[match.end():])
    print(f"scan_sim.py: lockup {name} of chain {chain['index']} replaced by a buffer in {output}")
    return [chain["index"]]


def unload_order(chain):
    """Flops of a chain from scan_out back to scan_in, each with the parity of the inversions behind it."""
    flops = []
    parity = False
    for element in reversed(chain["elements"]):
        if element["kind"] == "flop":
            flops.append((element, parity))
        if element["inverts"]:
            parity = not parity
    return flops


def write_flops(description, output):
    lines = []
    for chain in sorted(description["chains"], key=lambda chain: chain["index"]):
        for strobe, (element, parity) in enumerate(unload_order(chain)):
            lines.append(f"{chain['index']} {strobe} {int(parity)} {element['name']}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")


def flip_capture(description, record, output):
    """Copy of a capture record with the bit of one flop, three quarters along a chain, inverted."""
    chains = sorted(description["chains"], key=lambda chain: chain["index"])
    chain = chains[3 * len(chains) // 4]
    index = chain["index"]
    flops = unload_order(chain)
    strobe = 3 * len(flops) // 4
    name = flops[strobe][0]["name"]
    bits = list(read_capture(record).get(index, ""))
    if len(bits) != len(flops) or bits[strobe] not in "01":
        raise SystemExit(f"scan_sim.py: {record} does not hold a known bit for {name} of chain {index}")
    bits[strobe] = "1" if bits[strobe] == "0" else "0"
    lines = [line if line.split()[:1] != [str(index)] else f"{index} {''.join(bits)}" for line in record.read_text().splitlines()]
    output.write_text("\n".join(lines) + "\n")
    print(f"damaged flop {name} of chain {index}")


def read_capture(record):
    """Unloaded bits of each chain from a capture record, a line "C BITS" for each chain."""
    chains = {}
    for line in record.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            chains[int(fields[0])] = fields[1]
    return chains


def width_sdf(description, walks, margin, netlist, record, output):
    """SDF that asks one flop for a 0.8 ns high clock pulse, which only the 0.5 ns capture pulse breaks.

    The flop is one whose bit the capture changed in the zero-delay record, so its clock is known to pulse.
    """
    chains = sorted(description["chains"], key=lambda chain: chain["index"])
    chain = chains[len(chains) // 4]
    index = chain["index"]
    delay, inverted = walks[index]
    loaded = stimuli(walks, margin)[index][-delay:]
    unloaded = read_capture(record).get(index, "")
    if len(unloaded) != delay:
        raise SystemExit(f"scan_sim.py: {record} does not hold the {delay} bits of chain {index}")
    flops = unload_order(chain)
    changed = [strobe for strobe in range(delay) if unloaded[strobe] in "01" and int(unloaded[strobe]) != loaded[strobe] ^ inverted]
    if not changed:
        raise SystemExit(f"scan_sim.py: the capture in {record} changes no flop of chain {index}")
    name = flops[changed[len(changed) // 2]][0]["name"]
    match = re.search(r"^ *(\w+) \\" + re.escape(name) + r" ", netlist.read_text(), re.MULTILINE)
    if match is None:
        raise SystemExit(f"scan_sim.py: {netlist} has no flop {name}")
    instance = re.sub(r"([.\[\]$])", r"\\\1", name)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f"""(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "{description['design']}")
 (DIVIDER .)
 (TIMESCALE 1ps)
 (CELL
  (CELLTYPE "{match.group(1)}")
  (INSTANCE {instance})
  (TIMINGCHECK
   (WIDTH (posedge CLK) (800::800))
  )
 )
)
""")
    print(f"damaged flop {name} of chain {index}")


def pattern(seed, count):
    """Bits of a 16-bit Galois LFSR (taps 0xB400), never all zero."""
    state = (seed * 0x9E37 + 0x1D) & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bit = state & 1
        state >>= 1
        if bit:
            state ^= 0xB400
        bits.append(bit)
    return bits


def stimuli(walks, margin):
    """The bits shifted into each chain: the flush pattern, then the chain's own pseudo-random pattern."""
    phase = max(delay for delay, _ in walks) + margin
    flush = [FLUSH[k % len(FLUSH)] for k in range(phase)]
    return [flush + pattern(index + 1, phase) for index in range(len(walks))]


def vectors(walks, margin):
    stimulus = stimuli(walks, margin)
    rows = []
    for k in range(len(stimulus[0])):
        stim = mask = expect = 0
        for index, (delay, inverted) in enumerate(walks):
            stim |= stimulus[index][k] << index
            # after edge k the last flop holds the bit applied before edge k - delay + 1
            source = k - delay + 1
            if source >= 0:
                mask |= 1 << index
                expect |= (stimulus[index][source] ^ inverted) << index
        rows.append((stim, mask, expect))
    return rows


def self_test(description):
    """Each kind of inconsistent description must be refused."""
    cases = {}

    broken = copy.deepcopy(description)
    chain = next(c for c in broken["chains"] if c["lockups"] > 0)
    chain["elements"] = [e for e in chain["elements"] if e["kind"] != "lockup"]
    cases["missing lockup"] = broken

    broken = copy.deepcopy(description)
    broken["chains"][0]["length"] += 1
    cases["length field"] = broken

    broken = copy.deepcopy(description)
    broken["chains"][1]["inverted"] = not broken["chains"][1]["inverted"]
    cases["inversion flag"] = broken

    broken = copy.deepcopy(description)
    broken["chains"][2]["elements"][3]["inverts"] = False
    cases["inversion of one flop"] = broken

    broken = copy.deepcopy(description)
    chain = broken["chains"][3]
    chain["elements"].insert(5, {"name": "extra", "kind": "lockup", "clock": chain["elements"][4]["clock"], "inverts": False})
    cases["lockup without a clock change"] = broken

    broken = copy.deepcopy(description)
    broken["chains"][5]["elements"].append(broken["chains"][6]["elements"][0])
    cases["flop after the output gate"] = broken

    broken = copy.deepcopy(description)
    broken["chains"][4]["scan_out"] = "scan_out[7]"
    cases["wrong scan output"] = broken

    missed = []
    for name, case in cases.items():
        try:
            check_description(case)
            missed.append(name)
        except DescriptionError as error:
            print(f"scan_sim.py: self-test '{name}' refused: {error}")
    if missed:
        sys.exit(f"scan_sim.py: self-test accepted a wrong description: {', '.join(missed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.json")
    parser.add_argument("--output", type=Path, help="vector file for the testbench")
    parser.add_argument("--margin", type=int, default=16, help="cycles of each pattern beyond the longest chain")
    parser.add_argument("--damage", help="length[:N] or swap[:A:B]")
    parser.add_argument("--netlist", type=Path, help="netlist for --bypass-lockup")
    parser.add_argument("--bypass-lockup", type=Path, metavar="OUTPUT", help="write the netlist with a lockup made a buffer")
    parser.add_argument("--self-test", action="store_true", help="also check that wrong descriptions are refused")
    parser.add_argument("--flops", type=Path, help="write the flops in unload order")
    parser.add_argument("--flip-capture", type=Path, nargs=2, metavar=("RECORD", "OUTPUT"),
                        help="write a capture record with one flop's bit inverted")
    parser.add_argument("--width-sdf", type=Path, nargs=2, metavar=("RECORD", "OUTPUT"),
                        help="write an SDF file that breaks, in capture, one flop that the zero-delay capture RECORD changes")
    args = parser.parse_args()

    description = json.loads(args.chains.read_text())
    damaged = []
    try:
        walks = check_description(description)
        if args.self_test:
            self_test(description)
        if args.bypass_lockup:
            if args.netlist is None:
                sys.exit("scan_sim.py: --bypass-lockup needs --netlist")
            damaged = bypass_lockup(description, args.netlist, args.bypass_lockup)
        if args.damage:
            description, damaged = damage(description, args.damage, walks)
            walks = check_description(description)
    except (DescriptionError, KeyError, IndexError, TypeError) as error:
        sys.exit(f"scan_sim.py: {args.chains}: {error!r}")

    if args.flops:
        write_flops(description, args.flops)
    if args.flip_capture:
        flip_capture(description, *args.flip_capture)
    if args.width_sdf:
        if args.netlist is None:
            sys.exit("scan_sim.py: --width-sdf needs --netlist")
        width_sdf(description, walks, args.margin, args.netlist, *args.width_sdf)
    if args.output is None:
        return

    rows = vectors(walks, args.margin)
    lines = [f"chains {len(walks)} cycles {len(rows)}"]
    lines += [f"{index} {delay} {int(inverted)}" for index, (delay, inverted) in enumerate(walks)]
    lines += [f"{stim:04x} {mask:04x} {expect:04x}" for stim, mask, expect in rows]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    checked = sum(bin(mask).count("1") for _, mask, _ in rows)
    print(f"scan_sim.py: {len(walks)} chains of {min(d for d, _ in walks)} to {max(d for d, _ in walks)} flops, "
          f"{sum(d for d, _ in walks)} flops, {len(rows)} shift cycles, {checked} output bits checked"
          + (f", damaged by {args.damage}" if args.damage else ""))
    if damaged:
        print("damaged chains: " + " ".join(str(index) for index in damaged))


if __name__ == "__main__":
    main()
