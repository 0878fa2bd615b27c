#!/usr/bin/env python3
"""Registers whose next-state logic differs between two synthesized netlists, and the edit that copies
their new cones into a routed database.

compare: every input pin of a register, clock gate or macro and every output port is a point. A point's
cone runs back through the logic gates to register and macro outputs, input ports and constants, which
pair by name between the netlists. Cones of the same gates (size and threshold voltage aside) are equal;
the others are simulated on random leaf values, and a differing bit is a counterexample. The points that
simulate alike but differ in structure are proved equal by ABC's cec on the two netlists cut at the leaves.

layout: the same comparison between a routed netlist and the synthesized one, at the points that both
have, so that scan pins and lockup latches stay out of it.

edit: the router's commands that build the new netlist's cones of the changed points with new names,
attach their leaves to the database's nets by register, macro and port names, and move each changed
pin onto its new cone. The procedures that it calls are the ECO's cone stage's own.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

VECTOR_BITS = 4096


class Failure(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.box = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r"^\s*(cell|pin|bus|bundle|ff|latch|statetable|memory|ff_bank|latch_bank)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = pin_depth = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = Cell(name.strip())
                        cell_depth = depth
                        cells.setdefault(cell.name, cell)
                    elif cell is not None and kind in ("pin", "bus", "bundle") and pin is None:
                        pin = name.strip()
                        pin_depth = depth
                    elif cell is not None and kind in ("ff", "latch", "statetable", "memory", "ff_bank", "latch_bank"):
                        cell.box = True
                elif cell is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "clock_gating_integrated_cell":
                            cell.box = True
                        elif pin is not None and key == "direction":
                            cell.pins[pin] = value.strip()
                        elif pin is not None and key == "function":
                            cell.functions[pin] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
        if depth != 0:
            raise Failure(f"{path}: unbalanced braces")
    for cell in cells.values():
        if not cell.box:
            for output in cell.outputs():
                if output not in cell.functions:
                    cell.box = True
    if not cells:
        raise Failure("no cell in the Liberty files")
    return cells


# Boolean functions of Liberty: inversion first, then XOR, AND, OR

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"unparsed Liberty function: {text}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced Liberty function: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token == "!":
            return ("not", primary())
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"unparsed Liberty function: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise Failure(f"unparsed Liberty function: {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# gate-level Verilog as synthesis writes it: one flat module, named pin connections

VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|/\*.*?\*/|//[^\n]*)", re.S)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            rest = text[position:position + 60].strip()
            if not rest:
                break
            raise Failure(f"unparsed Verilog near: {rest}")
        token = match.group(1)
        position = match.end()
        if token.startswith("/*") or token.startswith("//"):
            continue
        tokens.append(token)
    return tokens


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise Failure(f"constant with x or z: {token}")
    number = int(digits, base)
    width = int(width)
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parse(Path(path).read_text())

    def parse(self, text):
        tokens = tokenize(text)
        index = 0

        def expect(token):
            nonlocal index
            if tokens[index] != token:
                raise Failure(f"{self.path}: expected '{token}', found '{tokens[index]}'")
            index += 1

        expect("module")
        self.name = plain(tokens[index])
        index += 1
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "wire", "inout"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    expect_at = tokens[index + 2], tokens[index + 4]
                    if expect_at != (":", "]"):
                        raise Failure(f"{self.path}: unparsed range in a declaration of {keyword}")
                    index += 5
                while True:
                    name = plain(tokens[index])
                    index += 1
                    self.ranges[name] = span
                    if keyword != "wire":
                        self.ports[name] = keyword
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                raise Failure(f"{self.path}: assign statements are not read")
            else:
                cell = tokens[index]
                name = plain(tokens[index + 1])
                index += 2
                expect("(")
                pins = {}
                while tokens[index] != ")":
                    expect(".")
                    pin = tokens[index]
                    index += 1
                    expect("(")
                    bits, index = self.expression(tokens, index)
                    expect(")")
                    pins[pin] = bits
                    if tokens[index] == ",":
                        index += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise Failure(f"{self.path}: instance {name} twice")
                self.instances[name] = (cell, pins)

    def expression(self, tokens, index):
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                part, index = self.expression(tokens, index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            return constant_bits(token), index + 1
        if token == ")":
            return [], index
        name = plain(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            first = int(tokens[index + 1])
            if tokens[index + 2] == "]":
                return [f"{name}[{first}]"], index + 3
            last = int(tokens[index + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)], index + 5
        span = self.ranges.get(name)
        if span is None:
            return [name], index
        step = -1 if span[0] >= span[1] else 1
        return [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)], index


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - position}]", bit) for position, bit in enumerate(bits)]


class Graph:
    """A netlist's logic: the driver of each net bit, and its gates' functions."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.boxes = {}
        self.gates = {}
        self.trees = {}
        self.unknown = set()
        for name, direction in netlist.ports.items():
            span = netlist.ranges[name]
            if direction == "input":
                for bit in expand(name, span):
                    self.driver[bit] = ("port", bit)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise Failure(f"{netlist.path}: no Liberty cell {master} for {name}")
            connections = {}
            for pin, bits in pins.items():
                for pin_bit, net in pin_bits(pin, bits):
                    connections[pin_bit] = net
            if cell.box:
                self.boxes[name] = (master, connections)
            else:
                self.gates[name] = (master, connections)
            for pin_bit, net in connections.items():
                base = pin_bit.split("[")[0]
                direction = cell.pins.get(base)
                if direction is None:
                    raise Failure(f"{netlist.path}: {master} has no pin {base} ({name})")
                if direction != "output" or net.startswith("1'b"):
                    continue
                if net in self.driver:
                    raise Failure(f"{netlist.path}: net {net} has two drivers")
                if cell.box:
                    self.driver[net] = ("box", name, pin_bit)
                else:
                    self.driver[net] = ("gate", name, pin_bit)

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.cells[master].functions[pin])
        return self.trees[key]

    def source(self, net):
        if net.startswith("1'b"):
            return ("const", net[-1])
        found = self.driver.get(net)
        if found is None:
            self.unknown.add(net)
            return ("undriven", net)
        return found

    def points(self):
        found = {}
        for name, (master, connections) in self.boxes.items():
            cell = self.cells[master]
            for pin_bit, net in connections.items():
                if cell.pins[pin_bit.split("[")[0]] == "input":
                    found[(name, pin_bit)] = net
        for name, direction in self.netlist.ports.items():
            if direction == "output":
                for bit in expand(name, self.netlist.ranges[name]):
                    found[("port", bit)] = bit
        return found

    def leaf(self, source):
        kind = source[0]
        if kind == "port":
            return ("port", source[1])
        if kind == "box":
            return ("box", source[1], source[2])
        if kind == "const":
            return ("const", source[1])
        return ("undriven", source[1])

    def order(self, nets):
        """Gates in the fan-in of the nets, each after the gates that drive its inputs."""
        done = set()
        ordered = []
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                source = self.source(net)
                if source[0] != "gate":
                    continue
                gate = source[1]
                if expanded:
                    if gate not in done:
                        done.add(gate)
                        ordered.append(gate)
                    continue
                if gate in done:
                    continue
                stack.append((net, True))
                master, connections = self.gates[gate]
                for pin in self.cells[master].inputs():
                    if pin in connections:
                        stack.append((connections[pin], False))
        return ordered

    def input_net(self, gate, pin):
        master, connections = self.gates[gate]
        if pin not in connections:
            raise Failure(f"{self.netlist.path}: input {pin} of {gate} ({master}) is not connected")
        return connections[pin]


def expand(name, span):
    if span is None:
        return [name]
    step = -1 if span[0] >= span[1] else 1
    return [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]


def function_key(cells, master, pin):
    cell = cells[master]
    return (tuple(sorted(cell.inputs())), pin, cell.functions[pin])


class Structure:
    """Cones as shared numbers: equal numbers are equal gates on equal inputs, down to equal leaves."""

    def __init__(self, cells):
        self.cells = cells
        self.table = {}

    def number(self, item):
        return self.table.setdefault(item, len(self.table))

    def cones(self, graph, nets):
        numbers = {}
        for gate in graph.order(nets):
            master, connections = graph.gates[gate]
            inputs = []
            for pin in sorted(self.cells[master].inputs()):
                inputs.append((pin, self.net_number(graph, graph.input_net(gate, pin), numbers)))
            for pin in self.cells[master].outputs():
                if pin in connections:
                    numbers[connections[pin]] = self.number((function_key(self.cells, master, pin), tuple(inputs)))
        return {net: self.net_number(graph, net, numbers) for net in nets}

    def net_number(self, graph, net, numbers):
        if net in numbers:
            return numbers[net]
        source = graph.source(net)
        if source[0] == "gate":
            raise Failure(f"net {net} is reached before its gate")
        numbers[net] = self.number(graph.leaf(source))
        return numbers[net]


def leaf_vector(leaf):
    seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(VECTOR_BITS)


def simulate(graph, nets):
    mask = (1 << VECTOR_BITS) - 1
    values = {}

    def value(net):
        if net in values:
            return values[net]
        source = graph.source(net)
        if source[0] == "const":
            result = mask if source[1] == "1" else 0
        elif source[0] == "gate":
            raise Failure(f"net {net} is simulated before its gate")
        else:
            result = leaf_vector(graph.leaf(source))
        values[net] = result
        return result

    for gate in graph.order(nets):
        master, connections = graph.gates[gate]
        cell = graph.cells[master]
        inputs = {pin: value(graph.input_net(gate, pin)) for pin in cell.inputs()}
        for pin in cell.outputs():
            if pin in connections:
                values[connections[pin]] = evaluate(graph.tree(master, pin), inputs, mask)
    return {net: value(net) for net in nets}


def cone_gates(graph, net):
    return graph.order([net])


def cone_leaves(graph, net):
    leaves = set()
    for gate in graph.order([net]):
        master, connections = graph.gates[gate]
        for pin in graph.cells[master].inputs():
            source = graph.source(connections[pin])
            if source[0] != "gate":
                leaves.add(graph.leaf(source))
    source = graph.source(net)
    if source[0] != "gate":
        leaves.add(graph.leaf(source))
    return leaves


# ABC proof of the points that simulate alike

class Blif:
    def __init__(self, graph, leaf_names):
        self.graph = graph
        self.leaf_names = leaf_names
        self.lines = []
        self.nodes = {}
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"n{self.count}"

    def net(self, net):
        if net in self.nodes:
            return self.nodes[net]
        source = self.graph.source(net)
        if source[0] == "const":
            name = self.fresh()
            self.lines.append(f".names {name}\n" + ("1\n" if source[1] == "1" else ""))
        elif source[0] == "gate":
            raise Failure(f"net {net} is written before its gate")
        else:
            name = self.leaf_names[self.graph.leaf(source)]
        self.nodes[net] = name
        return name

    def node(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        name = self.fresh()
        if kind == "const":
            self.lines.append(f".names {name}\n" + ("1\n" if tree[1] else ""))
        elif kind == "not":
            self.lines.append(f".names {self.node(tree[1], inputs)} {name}\n0 1\n")
        else:
            left = self.node(tree[1], inputs)
            right = self.node(tree[2], inputs)
            rows = {"and": "11 1\n", "or": "1- 1\n-1 1\n", "xor": "10 1\n01 1\n"}[kind]
            self.lines.append(f".names {left} {right} {name}\n{rows}")
        return name

    def write(self, path, points, nets):
        for gate in self.graph.order(nets):
            master, connections = self.graph.gates[gate]
            cell = self.graph.cells[master]
            inputs = {pin: self.net(self.graph.input_net(gate, pin)) for pin in cell.inputs()}
            for pin in cell.outputs():
                if pin in connections:
                    self.nodes[connections[pin]] = self.node(self.graph.tree(master, pin), inputs)
        with open(path, "w") as handle:
            handle.write(".model cones\n")
            handle.write(".inputs " + " ".join(self.leaf_names[leaf] for leaf in sorted(self.leaf_names)) + "\n")
            handle.write(".outputs " + " ".join(f"p{index}" for index in range(len(points))) + "\n")
            handle.writelines(self.lines)
            for index, net in enumerate(nets):
                handle.write(f".names {self.net(net)} p{index}\n1 1\n")
            handle.write(".end\n")


def prove(old, new, points, old_nets, new_nets, abc, folder):
    leaves = set()
    for graph, nets in ((old, old_nets), (new, new_nets)):
        for gate in graph.order(nets):
            master, connections = graph.gates[gate]
            for pin in graph.cells[master].inputs():
                source = graph.source(connections[pin])
                if source[0] in ("port", "box", "undriven"):
                    leaves.add(graph.leaf(source))
        for net in nets:
            source = graph.source(net)
            if source[0] in ("port", "box", "undriven"):
                leaves.add(graph.leaf(source))
    leaf_names = {leaf: f"l{index}" for index, leaf in enumerate(sorted(leaves))}
    Blif(old, leaf_names).write(folder / "old.blif", points, old_nets)
    Blif(new, leaf_names).write(folder / "new.blif", points, new_nets)
    script = "read old.blif; strash; write_aiger old.aig; read new.blif; strash; write_aiger new.aig; &cec old.aig new.aig"
    result = subprocess.run([abc, "-c", script], cwd=folder, capture_output=True, text=True, timeout=1800)
    (folder / "cec.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"ABC's cec exited {result.returncode}, see {folder / 'cec.log'}")
    verdicts = re.findall(r"Networks are (equivalent|NOT EQUIVALENT)", result.stdout)
    if verdicts == ["equivalent"]:
        return True
    if verdicts == ["NOT EQUIVALENT"]:
        return False
    raise Failure(f"ABC's cec gave no verdict, see {folder / 'cec.log'}")


def point_name(point):
    if point[0] == "port":
        return f"port {point[1]}"
    return f"{point[0]}/{point[1]}"


def compare(old, new, abc, work, common=False, ignore=(), select=None):
    old_points = old.points()
    new_points = new.points()
    only_old = sorted(point_name(point) for point in set(old_points) - set(new_points))
    only_new = sorted(point_name(point) for point in set(new_points) - set(old_points))
    if (only_old or only_new) and not common:
        raise Failure(f"the netlists' registers, macros or ports differ: only in the old {only_old[:5]}, only in the new {only_new[:5]}")
    points = sorted(point for point in set(old_points) & set(new_points)
                    if not any(fnmatch.fnmatchcase(point_name(point), pattern) for pattern in ignore)
                    and (select is None or point in select))
    structure = Structure(old.cells)
    old_numbers = structure.cones(old, [old_points[point] for point in points])
    new_numbers = structure.cones(new, [new_points[point] for point in points])
    restructured = [point for point in points if old_numbers[old_points[point]] != new_numbers[new_points[point]]]
    old_values = simulate(old, [old_points[point] for point in restructured])
    new_values = simulate(new, [new_points[point] for point in restructured])
    changed = [point for point in restructured if old_values[old_points[point]] != new_values[new_points[point]]]
    alike = [point for point in restructured if point not in set(changed)]
    proved = None
    if alike:
        proved = prove(old, new, alike, [old_points[point] for point in alike], [new_points[point] for point in alike], abc, work)
        if not proved:
            raise Failure("ABC's cec finds a difference that the simulation missed; the changed points are unknown")
    for graph in (old, new):
        if graph.unknown:
            raise Failure(f"{graph.netlist.path}: undriven nets in the compared cones: {sorted(graph.unknown)[:5]}")
    return {"points": points, "restructured": restructured, "changed": changed, "alike": alike, "proved": proved,
            "only_old": only_old, "only_new": only_new}


def summary_lines(old, new, result, expect):
    changed = result["changed"]
    registers = sorted({point[0] for point in changed if point[0] != "port"})
    unexpected = [point for point in changed if point[0] == "port" or not any(fnmatch.fnmatchcase(point[0], pattern) for pattern in expect)]
    old_points = old.points()
    new_points = new.points()
    old_all = set()
    new_all = set()
    rows = []
    leaves = set()
    for point in changed:
        old_cone = cone_gates(old, old_points[point])
        new_cone = cone_gates(new, new_points[point])
        old_all.update(old_cone)
        new_all.update(new_cone)
        leaves.update(cone_leaves(new, new_points[point]))
        rows.append((point_name(point), len(old_cone), len(new_cone)))
    lines = [
        f"old netlist {old.netlist.path}",
        f"new netlist {new.netlist.path}",
        "",
        f"points compared {len(result['points'])} (inputs of registers, clock gates and macros, and output ports)",
        f"points with the same cone structure {len(result['points']) - len(result['restructured'])}",
        f"points restructured with the same function {len(result['alike'])}, "
        + ("proved by ABC's cec" if result["proved"] else "none to prove"),
        f"points changed {len(changed)}, each with a counterexample in {VECTOR_BITS} random leaf vectors",
        f"registers changed {len(registers)}",
        f"cone cells of the changed points {len(old_all)} in the old netlist, {len(new_all)} in the new, shared cells counted once",
        "",
        f"{'point':<44} {'old cone':>9} {'new cone':>9}",
    ]
    lines += [f"{name:<44} {old_count:>9} {new_count:>9}" for name, old_count, new_count in rows]
    lines += ["", "leaves of the new cones"]
    lines += [f"  {' '.join(leaf)}" for leaf in sorted(leaves)]
    lines += ["", f"unexpected changes {len(unexpected)} (expected: {' '.join(expect)})"]
    lines += [f"  {point_name(point)}" for point in unexpected]
    return lines, registers, unexpected, len(old_all), len(new_all)


def write_if_changed(path, text):
    """Files that the layout stages read keep their date when their content stays."""
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def run_compare(args):
    cells = read_liberty(args.lib)
    old = Graph(Netlist(args.old), cells)
    new = Graph(Netlist(args.new), cells)
    args.out.mkdir(parents=True, exist_ok=True)
    if args.self_test:
        self_test(old, new, args)
    result = compare(old, new, args.abc, args.out)
    lines, registers, unexpected, old_cells, new_cells = summary_lines(old, new, result, args.expect)
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    write_if_changed(args.out / "changed.tsv", "".join(f"{instance}\t{pin}\n" for instance, pin in result["changed"]))
    write_if_changed(args.out / "registers.txt", "".join(f"{name}\n" for name in registers))
    print(f"compare: {len(registers)} registers changed, {len(result['changed'])} pins; cones of {old_cells} cells "
          f"in the old netlist and {new_cells} in the new; {len(result['alike'])} restructured points proved equal")
    if unexpected:
        raise Failure(f"{len(unexpected)} changes outside {' '.join(args.expect)}: see {args.out / 'summary.txt'}")
    if not result["changed"]:
        raise Failure("the netlists have the same next-state logic everywhere")


def mutant_of(graph, points, skip):
    """A copy of the graph with the AND2 gate that drives the first suitable point made an OR2."""
    for point in sorted(points):
        source = graph.source(points[point])
        if point[0] == "port" or skip(point) or source[0] != "gate":
            continue
        master, connections = graph.gates[source[1]]
        swapped = master.replace("AND2", "OR2", 1)
        if master.startswith("AND2") and swapped in graph.cells:
            mutant = Graph.__new__(Graph)
            mutant.__dict__.update(graph.__dict__)
            mutant.gates = dict(graph.gates)
            mutant.gates[source[1]] = (swapped, connections)
            mutant.unknown = set()
            return mutant, point, source[1], swapped
    raise Failure("self-test: no point is driven by an AND2 gate")


def self_test(old, new, args):
    """A gate of the old netlist made another function, in a copy, must show as a changed register, and
    an equal netlist must show none."""
    folder = args.out / "self_test"
    folder.mkdir(exist_ok=True)
    same = compare(old, old, args.abc, folder)
    if same["changed"] or same["restructured"]:
        raise Failure("self-test: the old netlist compared with itself shows changes")
    points = old.points()
    mutant, target, gate, swapped = mutant_of(old, points, lambda point: any(
        fnmatch.fnmatchcase(point[0], pattern) for pattern in args.expect))
    result = compare(old, mutant, args.abc, folder)
    if target not in result["changed"]:
        raise Failure(f"self-test: {point_name(target)} with {gate} made {swapped} is not seen changed")
    if prove(old, mutant, [target], [points[target]], [points[target]], args.abc, folder):
        raise Failure(f"self-test: ABC's cec proves {point_name(target)} equal with {gate} made {swapped}")
    print(f"compare self-test: equal netlists show no change; {gate} made {swapped} changes {len(result['changed'])} "
          f"points, {point_name(target)} among them, and ABC's cec finds the difference too")


def run_layout(args):
    """The routed netlist against the synthesized one, at every point that both have: scan pins, lockup
    latches and the ignored points aside, no next-state function may differ."""
    cells = read_liberty(args.lib)
    synthesized = Graph(Netlist(args.synth), cells)
    routed = Graph(Netlist(args.layout), cells)
    args.out.mkdir(parents=True, exist_ok=True)
    if args.self_test:
        folder = args.out / "self_test"
        folder.mkdir(exist_ok=True)
        mutant, target, gate, swapped = mutant_of(routed, routed.points(), lambda point: False)
        damaged = compare(synthesized, mutant, args.abc, folder, common=True, select={target})
        if damaged["changed"] != [target]:
            raise Failure(f"self-test: {gate} of the routed netlist made {swapped} is not seen at {point_name(target)}")
        print(f"layout self-test: {gate} of the routed netlist made {swapped} changes {point_name(target)}")
    result = compare(synthesized, routed, args.abc, args.out, common=True, ignore=args.ignore)
    kinds = defaultdict(int)
    for name in result["only_new"]:
        kinds[name.rsplit("/", 1)[-1] if "/" in name else "port"] += 1
    lines = [
        f"synthesized netlist {args.synth}",
        f"routed netlist {args.layout}",
        f"points compared {len(result['points'])}, ignored: {' '.join(args.ignore) or 'none'}",
        f"points with the same cone structure {len(result['points']) - len(result['restructured'])}",
        f"points restructured with the same function {len(result['alike'])}, "
        + ("proved by ABC's cec" if result["proved"] else "none to prove"),
        f"points changed {len(result['changed'])}",
        f"points only in the synthesized netlist {len(result['only_old'])}",
        f"points only in the routed netlist {len(result['only_new'])}: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())),
    ]
    lines += [f"  changed {point_name(point)}" for point in result["changed"]]
    lines += [f"  only synthesized {name}" for name in result["only_old"]]
    (args.out / "layout.txt").write_text("\n".join(lines) + "\n")
    print(f"layout: {len(result['points'])} points compared, {len(result['changed'])} changed, "
          f"{len(result['alike'])} restructured points proved equal, {len(result['only_new'])} only in the routed netlist")
    if result["changed"] or result["only_old"]:
        raise Failure(f"the routed netlist differs from the synthesized one: see {args.out / 'layout.txt'}")


# the edit script

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise Failure(f"name not written as a Tcl word: {text}")
    return "{" + text + "}"


def stripped(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def run_edit(args):
    cells = read_liberty(args.lib)
    graph = Graph(Netlist(args.netlist), cells)
    changed = []
    for line in args.changed.read_text().splitlines():
        if line.strip():
            instance, pin = line.split("\t")
            changed.append((instance, pin))
    if not changed:
        raise Failure(f"{args.changed} lists no changed pin")
    points = graph.points()
    nets = []
    for point in changed:
        if point not in points:
            raise Failure(f"{args.netlist} has no point {point_name(point)}")
        nets.append(points[point])

    # Buffers of the cone are left out, since they were sized for loads that the copy does not have.
    def is_buffer(gate):
        master = graph.gates[gate][0]
        return all(graph.tree(master, pin)[0] == "pin" for pin in cells[master].outputs())

    def through_buffers(net):
        source = graph.source(net)
        while source[0] == "gate" and is_buffer(source[1]):
            master = graph.gates[source[1]][0]
            net = graph.input_net(source[1], graph.tree(master, source[2])[1])
            source = graph.source(net)
        return net

    prefix = args.prefix
    nets = [through_buffers(net) for net in nets]
    gates = [gate for gate in graph.order(nets) if not is_buffer(gate)]
    cell_names = {gate: f"{prefix}{stripped(gate)}" for gate in gates}
    net_names = {}
    lines = []
    table = []
    for gate in gates:
        master, connections = graph.gates[gate]
        lines.append(f"eco_cell {cell_names[gate]} {master}")
        table.append(f"{cell_names[gate]}\t{master}\t{gate}")
    lines.append("")
    for gate in gates:
        master, connections = graph.gates[gate]
        for pin in cells[master].outputs():
            if pin in connections:
                net = connections[pin]
                net_names[net] = f"{prefix}net_{stripped(net)}"
                lines.append(f"eco_net {net_names[net]}")
    lines.append("")

    def source_words(net):
        net = through_buffers(net)
        if net in net_names:
            return f"new {net_names[net]}"
        source = graph.source(net)
        if source[0] == "port":
            return f"port {tcl_word(source[1])}"
        if source[0] == "box":
            return f"instance {tcl_word(source[1])} {tcl_word(source[2])}"
        if source[0] == "const":
            return f"constant {source[1]}"
        raise Failure(f"{args.netlist}: cone net {net} is undriven")

    for gate in gates:
        master, connections = graph.gates[gate]
        for pin in sorted(connections):
            if cells[master].pins[pin.split("[")[0]] == "output":
                lines.append(f"eco_connect {cell_names[gate]} {pin} new {net_names[connections[pin]]}")
            else:
                lines.append(f"eco_connect {cell_names[gate]} {pin} {source_words(connections[pin])}")
    lines.append("")
    for (instance, pin), net in zip(changed, nets):
        lines.append(f"eco_move {tcl_word(instance)} {pin} {source_words(net)}")
    args.tcl.write_text("\n".join(lines) + "\n")
    args.cells.write_text("".join(f"{row}\n" for row in table))
    print(f"edit: {len(gates)} cells and {len(net_names)} nets of {len(changed)} changed pins, written to {args.tcl}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="list the points whose next-state logic changed")
    compare_parser.add_argument("--old", type=Path, required=True)
    compare_parser.add_argument("--new", type=Path, required=True)
    compare_parser.add_argument("--lib", type=Path, action="append", required=True)
    compare_parser.add_argument("--expect", action="append", required=True, help="pattern of the registers that may change")
    compare_parser.add_argument("--abc", default="yosys-abc")
    compare_parser.add_argument("--self-test", action="store_true")
    compare_parser.add_argument("--out", type=Path, required=True)
    layout_parser = commands.add_parser("layout", help="compare a routed netlist with its synthesized one")
    layout_parser.add_argument("--synth", type=Path, required=True)
    layout_parser.add_argument("--layout", type=Path, required=True)
    layout_parser.add_argument("--lib", type=Path, action="append", required=True)
    layout_parser.add_argument("--ignore", action="append", default=[], help="pattern of points left out")
    layout_parser.add_argument("--abc", default="yosys-abc")
    layout_parser.add_argument("--self-test", action="store_true")
    layout_parser.add_argument("--out", type=Path, required=True)
    edit_parser = commands.add_parser("edit", help="write the edit that copies the changed cones")
    edit_parser.add_argument("--netlist", type=Path, required=True)
    edit_parser.add_argument("--changed", type=Path, required=True)
    edit_parser.add_argument("--lib", type=Path, action="append", required=True)
    edit_parser.add_argument("--prefix", required=True)
    edit_parser.add_argument("--tcl", type=Path, required=True)
    edit_parser.add_argument("--cells", type=Path, required=True)
    args = parser.parse_args()
    try:
        {"compare": run_compare, "layout": run_layout, "edit": run_edit}[args.command](args)
    except Failure as failure:
        sys.exit(f"eco_cones.py: {failure}")


if __name__ == "__main__":
    main()
