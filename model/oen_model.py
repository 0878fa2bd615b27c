#!/usr/bin/env python3
"""Reference model of the order encoder, and the generator of its test cases."""

import argparse
import pathlib
import random
import sys

BEAT_BYTES = 32
FULL_KEEP = (1 << BEAT_BYTES) - 1
FIELDS = 32
STRINGS = 4
STRING_BYTES = 32
MAX_WIDTH = 8
HEADER_BYTES = 7

KIND_ORDER = 0x01
KIND_LOAD = 0x02

CAUSE_NONE = 0
CAUSE_KIND = 1
CAUSE_FRAME = 2
CAUSE_KEEP = 3
CAUSE_FIELD = 4
CAUSE_STRING = 5
CAUSE_NAMES = {
    CAUSE_NONE: "none",
    CAUSE_KIND: "kind",
    CAUSE_FRAME: "frame",
    CAUSE_KEEP: "keep",
    CAUSE_FIELD: "field",
    CAUSE_STRING: "string",
}

ID_VALUE = 0x4F454E01
IDLE_STATUS = 1 << 16


class ModelError(Exception):
    pass


class Beat:
    def __init__(self, data, keep=FULL_KEEP, last=False, gap=0):
        if len(data) != BEAT_BYTES:
            raise ModelError("a beat holds 32 bytes")
        self.data = bytes(data)
        self.keep = keep
        self.last = last
        self.gap = gap


class Outcome:
    def __init__(self, kind, number, cause=CAUSE_NONE, message=None, load=None):
        self.kind = kind
        self.number = number
        self.cause = cause
        self.message = message
        self.load = load

    @property
    def dropped(self):
        return self.cause != CAUSE_NONE


def header(kind, number, bitmap=0, mask=0, strings=(), filler=None):
    data = bytearray(BEAT_BYTES)
    if filler is not None:
        data[:] = filler
    data[0] = kind
    data[1] = number
    data[2:6] = bitmap.to_bytes(4, "little")
    data[6] = (data[6] & 0xF0) | (mask & 0x0F)
    references = list(strings) + [(0, 0)] * (STRINGS - len(strings))
    for k, (index, length) in enumerate(references):
        data[8 + 2 * k] = index
        data[9 + 2 * k] = length
    return bytes(data)


def slot_offsets(widths):
    offsets = []
    total = 0
    for width in widths:
        offsets.append(total)
        total += width
    return offsets, total


def body_beats(widths):
    total = sum(widths)
    return (total + BEAT_BYTES - 1) // BEAT_BYTES


def last_keep(widths):
    remainder = sum(widths) % BEAT_BYTES
    if remainder == 0:
        return FULL_KEEP
    return (1 << remainder) - 1


def message_length(widths, bitmap, mask, lengths):
    fields = sum(widths[i] for i in range(FIELDS) if bitmap >> i & 1)
    strings = sum(1 + lengths[k] for k in range(STRINGS) if mask >> k & 1)
    return HEADER_BYTES + fields + strings


class Encoder:
    """Templates, string pool, counters and the record-to-message function."""

    def __init__(self):
        self.templates = {}
        self.pool = {}
        self.clear_counters()

    def clear_counters(self):
        self.records = 0
        self.messages = 0
        self.loads = 0
        self.drops = {cause: 0 for cause in range(CAUSE_KIND, CAUSE_STRING + 1)}
        self.last_error = 0

    def set_template(self, number, widths):
        if len(widths) != FIELDS or any(w < 0 or w > MAX_WIDTH for w in widths):
            raise ModelError("a template holds 32 widths of 0 to 8 bytes")
        self.templates[number] = tuple(widths)

    def template(self, number):
        if number not in self.templates:
            raise ModelError(f"template {number} was never written")
        return self.templates[number]

    def check(self, beats):
        """Outcome of one record, without changing any state."""
        if not beats:
            raise ModelError("a record has at least one beat")
        for position, beat in enumerate(beats):
            if beat.last != (position == len(beats) - 1):
                raise ModelError("a record ends at its only tlast")
        head = beats[0].data
        kind = head[0]
        number = head[1]
        if kind not in (KIND_ORDER, KIND_LOAD):
            return Outcome(kind, number, CAUSE_KIND)

        if kind == KIND_ORDER:
            widths = self.template(number)
            expected = 1 + body_beats(widths)
            final_keep = last_keep(widths)
        else:
            expected = 2
            final_keep = FULL_KEEP
        if len(beats) != expected:
            return Outcome(kind, number, CAUSE_FRAME)

        for position, beat in enumerate(beats):
            wanted = FULL_KEEP
            if position == expected - 1 and position > 0:
                wanted = final_keep
            if beat.keep != wanted:
                return Outcome(kind, number, CAUSE_KEEP)

        if kind == KIND_LOAD:
            return Outcome(kind, number, load=(number, beats[1].data))

        bitmap = int.from_bytes(head[2:6], "little")
        mask = head[6] & 0x0F
        defined = sum(1 << i for i in range(FIELDS) if widths[i])
        if bitmap & ~defined:
            return Outcome(kind, number, CAUSE_FIELD)
        references = [(head[8 + 2 * k], head[9 + 2 * k]) for k in range(STRINGS)]
        for k in range(STRINGS):
            if mask >> k & 1 and references[k][1] > STRING_BYTES:
                return Outcome(kind, number, CAUSE_STRING)

        body = b"".join(beat.data for beat in beats[1:])
        offsets, _ = slot_offsets(widths)
        payload = bytearray()
        for i in range(FIELDS):
            if bitmap >> i & 1:
                payload += body[offsets[i]:offsets[i] + widths[i]]
        for k in range(STRINGS):
            if mask >> k & 1:
                index, length = references[k]
                if index not in self.pool:
                    raise ModelError(f"string {index} was never loaded")
                payload.append(length)
                payload += self.pool[index][:length]
        length = HEADER_BYTES + len(payload)
        message = length.to_bytes(2, "big") + bytes([number]) + bitmap.to_bytes(4, "big") + bytes(payload)
        return Outcome(kind, number, message=message)

    def apply(self, beats):
        """Outcome of one record in stream order, with its effect on state and counters."""
        outcome = self.check(beats)
        if outcome.dropped:
            self.drops[outcome.cause] = (self.drops[outcome.cause] + 1) & 0xFFFFFFFF
            self.last_error = outcome.cause | outcome.number << 8
        elif outcome.load is not None:
            index, data = outcome.load
            self.pool[index] = data
            self.loads = (self.loads + 1) & 0xFFFFFFFF
        else:
            self.records = (self.records + 1) & 0xFFFFFFFF
            self.messages = (self.messages + 1) & 0xFFFFFFFF
        return outcome


# register map: address -> (name, readable, writable, core domain)
REGISTERS = {
    0x00: ("ID", True, False, False),
    0x01: ("STATUS", True, False, True),
    0x02: ("CONTROL", False, True, True),
    0x04: ("TPL_DATA0", True, True, False),
    0x05: ("TPL_DATA1", True, True, False),
    0x06: ("TPL_DATA2", True, True, False),
    0x07: ("TPL_DATA3", True, True, False),
    0x08: ("TPL_COMMIT", False, True, True),
    0x09: ("TPL_FETCH", False, True, True),
    0x0C: ("TPL_RDATA0", True, False, True),
    0x0D: ("TPL_RDATA1", True, False, True),
    0x0E: ("TPL_RDATA2", True, False, True),
    0x0F: ("TPL_RDATA3", True, False, True),
    0x10: ("CNT_RECORDS", True, False, True),
    0x11: ("CNT_MESSAGES", True, False, True),
    0x12: ("CNT_LOADS", True, False, True),
    0x13: ("CNT_DROP_KIND", True, False, True),
    0x14: ("CNT_DROP_FRAME", True, False, True),
    0x15: ("CNT_DROP_KEEP", True, False, True),
    0x16: ("CNT_DROP_FIELD", True, False, True),
    0x17: ("CNT_DROP_STRING", True, False, True),
    0x18: ("LAST_ERROR", True, False, True),
}
ADDRESS = {entry[0]: address for address, entry in REGISTERS.items()}


def pack_widths(widths):
    words = [0] * 4
    for i, width in enumerate(widths):
        words[i // 8] |= width << (4 * (i % 8))
    return words


def unpack_widths(words):
    return [words[i // 8] >> (4 * (i % 8)) & 0xF for i in range(FIELDS)]


class RegisterPort:
    """Register map seen at the register port, for one access at a time."""

    def __init__(self, encoder):
        self.encoder = encoder
        self.staging = [0] * 4
        self.fetched = [0] * 4
        self.core_in_reset = False

    def reset_port(self):
        self.staging = [0] * 4

    def reset_core(self):
        self.encoder.clear_counters()
        self.fetched = [0] * 4

    def access(self, write, address, data=0, status=IDLE_STATUS):
        """Returns (read data or None, error)."""
        entry = REGISTERS.get(address)
        if entry is None:
            return None, True
        name, readable, writable, core = entry
        if write and not writable or not write and not readable:
            return None, True
        if core and self.core_in_reset:
            return None, True
        if write:
            return None, self.write(name, data)
        return self.read(name, status), False

    def write(self, name, data):
        if name.startswith("TPL_DATA"):
            codes = [data >> (4 * j) & 0xF for j in range(8)]
            if max(codes) > MAX_WIDTH:
                return True
            self.staging[int(name[-1])] = data & 0xFFFFFFFF
        elif name == "TPL_COMMIT":
            self.encoder.set_template(data & 0xFF, unpack_widths(self.staging))
        elif name == "TPL_FETCH":
            self.fetched = pack_widths(self.encoder.template(data & 0xFF))
        elif name == "CONTROL":
            if data & 1:
                self.encoder.clear_counters()
        return False

    def read(self, name, status):
        encoder = self.encoder
        values = {
            "ID": ID_VALUE,
            "STATUS": status,
            "CNT_RECORDS": encoder.records,
            "CNT_MESSAGES": encoder.messages,
            "CNT_LOADS": encoder.loads,
            "CNT_DROP_KIND": encoder.drops[CAUSE_KIND],
            "CNT_DROP_FRAME": encoder.drops[CAUSE_FRAME],
            "CNT_DROP_KEEP": encoder.drops[CAUSE_KEEP],
            "CNT_DROP_FIELD": encoder.drops[CAUSE_FIELD],
            "CNT_DROP_STRING": encoder.drops[CAUSE_STRING],
            "LAST_ERROR": encoder.last_error,
        }
        if name.startswith("TPL_DATA"):
            return self.staging[int(name[-1])]
        if name.startswith("TPL_RDATA"):
            return self.fetched[int(name[-1])]
        return values[name]


# case files: one 320-bit operation a line, read by the testbench with $readmemh
OP_BEAT = 0x01
OP_RECORD = 0x02
OP_MESSAGE = 0x03
OP_WRITE = 0x04
OP_READ = 0x05
OP_DRAIN = 0x06
OP_END = 0xFF


def operation(code, value):
    return f"{code << 312 | value:080x}"


class CaseWriter:
    """Stimulus and expected results of one case, built through the model."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.encoder = Encoder()
        self.port = RegisterPort(self.encoder)
        self.lines = []
        self.outcomes = []

    def note(self, text):
        self.lines.append(f"// {text}")

    def record(self, beats):
        outcome = self.encoder.apply(beats)
        self.outcomes.append(outcome)
        for beat in beats:
            value = int.from_bytes(beat.data, "little")
            value |= beat.keep << 256
            value |= int(beat.last) << 288
            value |= beat.gap << 296
            self.lines.append(operation(OP_BEAT, value))
        length = len(outcome.message) if outcome.message else 0
        value = outcome.cause | outcome.number << 8 | length << 16
        value |= int(outcome.load is not None) << 32
        self.lines.append(operation(OP_RECORD, value))
        if outcome.message:
            message = outcome.message
            for start in range(0, len(message), BEAT_BYTES):
                piece = message[start:start + BEAT_BYTES].ljust(BEAT_BYTES, b"\0")
                self.lines.append(operation(OP_MESSAGE, int.from_bytes(piece, "little")))
        return outcome

    def write(self, address, data):
        _, error = self.port.access(True, address, data)
        value = address | data << 8 | int(error) << 40
        self.lines.append(operation(OP_WRITE, value))
        return error

    def read(self, address, status=IDLE_STATUS):
        data, error = self.port.access(False, address, status=status)
        mask = 0 if error else 0xFFFFFFFF
        value = address | (data or 0) << 8 | mask << 40 | int(error) << 72
        self.lines.append(operation(OP_READ, value))
        return data, error

    def drain(self):
        self.lines.append(operation(OP_DRAIN, 0))

    def text(self, command):
        lines = [f"// generated by {command}; do not edit"] + self.lines + [operation(OP_END, 0)]
        return "\n".join(lines) + "\n"

    # stimulus helpers

    def noise(self, count):
        return bytes(self.random.randrange(256) for _ in range(count))

    def load_template(self, number, widths):
        for word, value in enumerate(pack_widths(widths)):
            self.write(ADDRESS["TPL_DATA0"] + word, value)
        self.write(ADDRESS["TPL_COMMIT"], number)

    def order(self, number, bitmap, mask=0, strings=(), gap=0, filler=True):
        widths = self.encoder.template(number)
        fill = self.noise(BEAT_BYTES) if filler else None
        beats = [Beat(header(KIND_ORDER, number, bitmap, mask, strings, fill), gap=gap)]
        for _ in range(body_beats(widths)):
            beats.append(Beat(self.noise(BEAT_BYTES)))
        beats[-1].keep = last_keep(widths) if len(beats) > 1 else FULL_KEEP
        beats[-1].last = True
        return beats

    def string_load(self, index, data=None, gap=0):
        data = data if data is not None else self.noise(BEAT_BYTES)
        return [Beat(header(KIND_LOAD, index, filler=self.noise(BEAT_BYTES)), gap=gap), Beat(data, last=True)]


def reframe(beats, count):
    """The same beats, cut or extended to count beats, with tlast on the new last one."""
    result = [Beat(b.data, b.keep, False, b.gap) for b in beats[:count]]
    while len(result) < count:
        result.append(Beat(bytes(range(len(result), len(result) + BEAT_BYTES))))
    result[-1].last = True
    return result


def check_counters(case):
    for name in ("CNT_RECORDS", "CNT_MESSAGES", "CNT_LOADS", "CNT_DROP_KIND", "CNT_DROP_FRAME",
                 "CNT_DROP_KEEP", "CNT_DROP_FIELD", "CNT_DROP_STRING", "LAST_ERROR"):
        case.read(ADDRESS[name])


WIDE = [8] * FIELDS
NARROW = [3, 5, 8, 1, 2] + [0] * 15 + [7] + [0] * 11
EMPTY = [0] * FIELDS
ODD = [7] * 10 + [0] * 22


def malformed_case(seed):
    case = CaseWriter(seed)
    case.note("templates and strings")
    for number, widths in ((0, WIDE), (1, NARROW), (2, EMPTY), (3, ODD)):
        case.load_template(number, widths)
    for index in (0, 1, 2, 3, 10, 200):
        case.record(case.string_load(index))
    strings = [(0, 32), (1, 5), (2, 0), (10, 17)]
    every = 0xFFFFFFFF
    narrow_map = 0x1F | 1 << 20
    odd_map = 0x3FF

    def intact():
        case.record(case.order(1, narrow_map, 0xF, strings))

    def bad(beats, counter):
        case.record(beats)
        intact()
        case.drain()
        case.read(ADDRESS[counter])
        case.read(ADDRESS["LAST_ERROR"])

    case.note("kind")
    bad(reframe([Beat(header(0x00, 0x11))], 1), "CNT_DROP_KIND")
    bad(reframe([Beat(header(0x03, 0x12, every, 0xF))], 3), "CNT_DROP_KIND")
    bad(reframe([Beat(header(0xFF, 0x13))], 9), "CNT_DROP_KIND")
    bad(reframe([Beat(header(0x81, 0x14))], 2), "CNT_DROP_KIND")
    bad(reframe([Beat(header(0x00, 0x15))], 12), "CNT_DROP_KIND")

    case.note("frame: early, missing, too long, string loads")
    wide = case.order(0, every, 0xF, strings)
    bad(reframe(wide, 2), "CNT_DROP_FRAME")
    bad(reframe(wide, 8), "CNT_DROP_FRAME")
    bad(reframe(wide, 1), "CNT_DROP_FRAME")
    bad(reframe(wide, 10), "CNT_DROP_FRAME")
    bad(reframe(wide, 14), "CNT_DROP_FRAME")
    bad(reframe(case.order(2, 0, 0x3, strings), 2), "CNT_DROP_FRAME")
    bad(reframe(case.order(1, narrow_map), 1), "CNT_DROP_FRAME")
    bad(reframe(case.string_load(10), 1), "CNT_DROP_FRAME")
    bad(reframe(case.string_load(10), 3), "CNT_DROP_FRAME")

    case.note("frame wins over keep, kind wins over frame")
    beats = reframe(wide, 4)
    beats[2].keep = 0xFFFF
    bad(beats, "CNT_DROP_FRAME")
    beats = reframe([Beat(header(0x07, 0x16), keep=0x1)], 20)
    bad(beats, "CNT_DROP_KIND")

    case.note("keep: header, mid-record and last beat")
    beats = case.order(0, every, 0xF, strings)
    beats[0].keep = FULL_KEEP ^ 1 << 31
    bad(beats, "CNT_DROP_KEEP")
    beats = case.order(0, every, 0xF, strings)
    beats[4].keep = FULL_KEEP ^ 1 << 13
    bad(beats, "CNT_DROP_KEEP")
    beats = case.order(0, every, 0xF, strings)
    beats[8].keep = FULL_KEEP >> 1
    bad(beats, "CNT_DROP_KEEP")
    narrow_keep = last_keep(NARROW)
    for wrong in (narrow_keep << 1 | 1, narrow_keep >> 1, narrow_keep ^ 1 << 7, FULL_KEEP, 0):
        beats = case.order(1, narrow_map, 0xF, strings)
        beats[-1].keep = wrong
        bad(beats, "CNT_DROP_KEEP")
    beats = case.order(3, odd_map, 0x1, strings)
    beats[1].keep = last_keep(ODD)
    bad(beats, "CNT_DROP_KEEP")
    beats = case.string_load(2)
    beats[1].keep = 0xFFFF
    bad(beats, "CNT_DROP_KEEP")
    beats = case.order(2, 0, 0xF, strings)
    beats[0].keep = 0xFFFF
    bad(beats, "CNT_DROP_KEEP")
    beats = case.order(1, 1 << 31, 0xF, [(0, 40)] * 4)
    beats[-1].keep = FULL_KEEP
    bad(beats, "CNT_DROP_KEEP")

    case.note("field: undefined field present")
    bad(case.order(1, narrow_map | 1 << 31), "CNT_DROP_FIELD")
    bad(case.order(1, narrow_map | 1 << 5, 0xF, strings), "CNT_DROP_FIELD")
    bad(case.order(2, 1), "CNT_DROP_FIELD")
    bad(case.order(3, odd_map | 1 << 10, 0x2, [(0, 0), (0, 33)]), "CNT_DROP_FIELD")

    case.note("string: length above 32 on a selected string")
    bad(case.order(1, narrow_map, 0x4, [(0, 0), (0, 0), (1, 33)]), "CNT_DROP_STRING")
    bad(case.order(0, every, 0xF, [(0, 32), (1, 32), (2, 32), (3, 255)]), "CNT_DROP_STRING")
    bad(case.order(2, 0, 0x1, [(3, 40)]), "CNT_DROP_STRING")

    case.note("legal corner cases: unselected long string, length 32, zero bitmap")
    case.record(case.order(1, narrow_map, 0x5, [(0, 32), (1, 200), (2, 0), (3, 255)]))
    case.record(case.order(2, 0, 0x0))
    case.record(case.order(0, 0, 0x0))
    case.record(case.order(3, odd_map, 0xF, [(200, 32), (200, 31), (10, 1), (3, 0)]))

    case.note("a dropped load writes nothing")
    before = case.encoder.pool[10]
    beats = case.string_load(10)
    beats[1].keep = FULL_KEEP >> 4
    bad(beats, "CNT_DROP_KEEP")
    case.record(case.order(2, 0, 0x1, [(10, 32)]))
    assert case.encoder.pool[10] == before

    case.note("back to back drops and orders")
    for round_number in range(6):
        case.record(reframe(case.order(0, every), 3 + round_number))
        case.record(case.order(1, narrow_map, 0xF, strings))
        case.record(case.order(2, 1 << round_number, 0x3, strings))
        case.record(case.order(3, odd_map, 0x8, [(0, 0), (0, 0), (0, 0), (1, 33 + round_number)]))
        case.record(case.order(3, odd_map, 0x8, strings))
    case.drain()
    check_counters(case)
    case.write(ADDRESS["CONTROL"], 1)
    check_counters(case)
    return case


def registers_case(seed):
    case = CaseWriter(seed)
    rng = case.random
    case.note("identification and access errors")
    case.read(ADDRESS["ID"])
    case.write(ADDRESS["ID"], 0)
    case.read(ADDRESS["STATUS"])
    case.write(ADDRESS["STATUS"], 1)
    for name in ("CONTROL", "TPL_COMMIT", "TPL_FETCH"):
        case.read(ADDRESS[name])
    for address, entry in sorted(REGISTERS.items()):
        if entry[1] and not entry[2]:
            case.write(address, rng.randrange(1 << 32))
    for address in (0x03, 0x0A, 0x0B, 0x19, 0x1A, 0x1F, 0x20, 0x40, 0x7F, 0x80, 0xC4, 0xFF):
        case.read(address)
        case.write(address, rng.randrange(1 << 32))

    case.note("template staging: every code, refused codes in every position")
    for word in range(4):
        case.write(ADDRESS["TPL_DATA0"] + word, 0x87654321)
        case.read(ADDRESS["TPL_DATA0"] + word)
    for word in range(4):
        for position in range(8):
            value = rng.randrange(1 << 32) & 0x77777777
            case.write(ADDRESS["TPL_DATA0"] + word, value)
            code = 9 + rng.randrange(7)
            refused = value & ~(0xF << (4 * position)) | code << (4 * position)
            case.write(ADDRESS["TPL_DATA0"] + word, refused)
            case.read(ADDRESS["TPL_DATA0"] + word)

    case.note("commit and fetch")
    shapes = {
        0: WIDE,
        1: NARROW,
        2: EMPTY,
        255: [rng.randrange(9) for _ in range(FIELDS)],
        128: [8, 0] * 16,
        77: [(i % 8) + 1 for i in range(FIELDS)],
    }
    for number, widths in shapes.items():
        case.load_template(number, widths)
    for number in shapes:
        case.write(ADDRESS["TPL_FETCH"], number)
        for word in range(4):
            case.read(ADDRESS["TPL_RDATA0"] + word)
    case.write(ADDRESS["TPL_FETCH"], 0x300 | 77)
    for word in range(4):
        case.read(ADDRESS["TPL_RDATA0"] + word)

    case.note("traffic for the counters")
    for index in range(8):
        case.record(case.string_load(index))
    strings = [(1, 32), (2, 3), (5, 0), (7, 9)]
    for count in range(5):
        case.record(case.order(0, 0xFFFFFFFF, 0xF, strings))
        case.record(case.order(77, rng.randrange(1 << 32), rng.randrange(16), strings))
        case.record(case.order(2, 0, 0xF, strings))
    case.record(reframe([Beat(header(0x09, 0x21))], 2))
    case.record(reframe(case.order(0, 1), 4))
    beats = case.order(1, 1)
    beats[-1].keep = FULL_KEEP
    case.record(beats)
    case.record(case.order(2, 1 << 7))
    case.record(case.order(128, 0x5, 0x1, [(0, 60)]))
    case.drain()
    check_counters(case)

    case.note("control: bit 0 alone clears")
    case.write(ADDRESS["CONTROL"], 0xFFFFFFFE)
    check_counters(case)
    case.write(ADDRESS["CONTROL"], 0x00000001)
    check_counters(case)
    case.record(case.order(128, 0x5, 0x1, [(0, 3)]))
    case.record(reframe([Beat(header(0x09, 0x5A))], 1))
    case.drain()
    check_counters(case)
    return case


CASES = {
    "malformed": malformed_case,
    "registers": registers_case,
}


def generate(directory, seed):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name, build in CASES.items():
        case = build(seed)
        command = f"python3 model/oen_model.py cases {directory.as_posix()} --seed {seed}"
        (directory / f"{name}.hex").write_text(case.text(command))


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the test cases")
    cases.add_argument("directory")
    cases.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(arguments)
    if options.command == "cases":
        generate(options.directory, options.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
