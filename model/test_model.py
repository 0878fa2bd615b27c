import pytest

import oen_model as m


def record(head, body=(), keeps=None):
    beats = [m.Beat(head)] + [m.Beat(data) for data in body]
    if keeps:
        for beat, keep in zip(beats, keeps):
            beat.keep = keep
    beats[-1].last = True
    return beats


@pytest.fixture
def encoder():
    encoder = m.Encoder()
    encoder.set_template(5, [2, 3, 1] + [0] * 29)
    encoder.set_template(0, [8] * 32)
    encoder.set_template(9, [0] * 32)
    for index in range(256):
        encoder.pool[index] = bytes((index + j) & 0xFF for j in range(32))
    encoder.pool[7] = b"XYZ" + bytes(29)
    return encoder


def test_hand_worked_message(encoder):
    body = bytes([0xA0, 0xA1, 0xB0, 0xB1, 0xB2, 0xC0]) + bytes(26)
    head = m.header(m.KIND_ORDER, 5, bitmap=0b101, mask=0b0010, strings=[(0, 0), (7, 3)])
    outcome = encoder.apply(record(head, [body], [m.FULL_KEEP, 0x3F]))
    assert outcome.cause == m.CAUSE_NONE
    assert outcome.message == bytes([
        0x00, 0x0E,
        0x05,
        0x00, 0x00, 0x00, 0x05,
        0xA0, 0xA1, 0xC0,
        0x03, ord("X"), ord("Y"), ord("Z"),
    ])
    assert encoder.records == 1
    assert encoder.messages == 1


def test_bitmap_and_length_are_big_endian(encoder):
    body = [bytes(range(32 * k, 32 * k + 32)) for k in range(8)]
    head = m.header(m.KIND_ORDER, 0, bitmap=0x80000001, mask=0)
    message = encoder.apply(record(head, body)).message
    assert message[:7] == bytes([0x00, 0x17, 0x00, 0x80, 0x00, 0x00, 0x01])
    assert message[7:15] == bytes(range(0, 8))
    assert message[15:23] == bytes(range(248, 256))


def test_shortest_message(encoder):
    message = encoder.apply(record(m.header(m.KIND_ORDER, 9))).message
    assert message == bytes([0x00, 0x07, 0x09, 0, 0, 0, 0])


def test_longest_message(encoder):
    body = [bytes([k]) * 32 for k in range(8)]
    head = m.header(m.KIND_ORDER, 0, bitmap=0xFFFFFFFF, mask=0xF, strings=[(1, 32), (2, 32), (3, 32), (4, 32)])
    message = encoder.apply(record(head, body)).message
    assert len(message) == 395
    assert message[:2] == bytes([0x01, 0x8B])
    assert message[7:263] == b"".join(body)
    assert message[263] == 32
    assert message[264:296] == encoder.pool[1]
    assert message[-33] == 32


def test_ignored_header_bytes(encoder):
    head = bytearray(m.header(m.KIND_ORDER, 9, mask=0x1, strings=[(7, 1)]))
    plain = encoder.check(record(bytes(head))).message
    head[6] |= 0xF0
    head[7] = 0xEE
    head[16:32] = bytes(range(16))
    assert encoder.check(record(bytes(head))).message == plain


def test_string_load_then_order(encoder):
    data = bytes(range(100, 132))
    outcome = encoder.apply(record(m.header(m.KIND_LOAD, 42), [data]))
    assert outcome.load == (42, data)
    assert encoder.loads == 1
    message = encoder.apply(record(m.header(m.KIND_ORDER, 9, mask=0x8, strings=[(0, 0)] * 3 + [(42, 4)]))).message
    assert message[7:] == bytes([4, 100, 101, 102, 103])


@pytest.mark.parametrize("kind", [0x00, 0x03, 0x81, 0xFF])
def test_drop_kind(encoder, kind):
    outcome = encoder.apply(record(m.header(kind, 0x33), [bytes(32)] * 3))
    assert outcome.cause == m.CAUSE_KIND
    assert encoder.drops[m.CAUSE_KIND] == 1
    assert encoder.last_error == 0x3301


@pytest.mark.parametrize("count", [1, 2, 8, 10, 12])
def test_drop_frame(encoder, count):
    outcome = encoder.apply(record(m.header(m.KIND_ORDER, 0, bitmap=1), [bytes(32)] * (count - 1)))
    assert outcome.cause == m.CAUSE_FRAME
    assert encoder.last_error == 0x0002


def test_drop_frame_string_load(encoder):
    assert encoder.check(record(m.header(m.KIND_LOAD, 1))).cause == m.CAUSE_FRAME
    assert encoder.check(record(m.header(m.KIND_LOAD, 1), [bytes(32)] * 2)).cause == m.CAUSE_FRAME


@pytest.mark.parametrize("keeps", [
    [0x7FFFFFFF, 0x3F],
    [m.FULL_KEEP, 0x1F],
    [m.FULL_KEEP, 0x7F],
    [m.FULL_KEEP, 0x3E],
    [m.FULL_KEEP, m.FULL_KEEP],
])
def test_drop_keep(encoder, keeps):
    outcome = encoder.apply(record(m.header(m.KIND_ORDER, 5, bitmap=1), [bytes(32)], keeps))
    assert outcome.cause == m.CAUSE_KEEP
    assert encoder.pool[7][:3] == b"XYZ"


def test_drop_keep_mid_record(encoder):
    keeps = [m.FULL_KEEP] * 4 + [0xFFFF] + [m.FULL_KEEP] * 4
    assert encoder.check(record(m.header(m.KIND_ORDER, 0), [bytes(32)] * 8, keeps)).cause == m.CAUSE_KEEP


def test_dropped_load_writes_nothing(encoder):
    before = encoder.pool[3]
    outcome = encoder.apply(record(m.header(m.KIND_LOAD, 3), [bytes(32)], [m.FULL_KEEP, 0xFFFF]))
    assert outcome.cause == m.CAUSE_KEEP
    assert encoder.pool[3] == before
    assert encoder.loads == 0


def test_drop_field(encoder):
    outcome = encoder.apply(record(m.header(m.KIND_ORDER, 5, bitmap=0b1001), [bytes(32)], [m.FULL_KEEP, 0x3F]))
    assert outcome.cause == m.CAUSE_FIELD
    assert encoder.check(record(m.header(m.KIND_ORDER, 9, bitmap=1 << 31))).cause == m.CAUSE_FIELD


def test_drop_string(encoder):
    head = m.header(m.KIND_ORDER, 9, mask=0x4, strings=[(0, 0), (0, 0), (1, 33)])
    assert encoder.apply(record(head)).cause == m.CAUSE_STRING
    assert encoder.last_error == 0x0905


def test_long_string_without_mask_bit_is_legal(encoder):
    head = m.header(m.KIND_ORDER, 9, mask=0x1, strings=[(1, 32), (1, 200)])
    message = encoder.apply(record(head)).message
    assert len(message) == 7 + 33


def test_drop_priority(encoder):
    assert encoder.check(record(m.header(0x04, 0), [bytes(32)], [0x1, 0x1])).cause == m.CAUSE_KIND
    short = record(m.header(m.KIND_ORDER, 0), [bytes(32)] * 2, [0x1, 0x1, 0x1])
    assert encoder.check(short).cause == m.CAUSE_FRAME
    head = m.header(m.KIND_ORDER, 5, bitmap=1 << 30, mask=0x1, strings=[(1, 99)])
    assert encoder.check(record(head, [bytes(32)], [m.FULL_KEEP, 0x1])).cause == m.CAUSE_KEEP
    assert encoder.check(record(head, [bytes(32)], [m.FULL_KEEP, 0x3F])).cause == m.CAUSE_FIELD


def test_registers(encoder):
    port = m.RegisterPort(encoder)
    assert port.access(False, 0x00) == (m.ID_VALUE, False)
    assert port.access(True, 0x00, 5) == (None, True)
    assert port.access(False, 0x02) == (None, True)
    assert port.access(False, 0x03) == (None, True)
    assert port.access(True, 0x19, 1) == (None, True)
    assert port.access(True, 0x04, 0x88888888) == (None, False)
    assert port.access(True, 0x04, 0x90000000) == (None, True)
    assert port.access(False, 0x04) == (0x88888888, False)
    assert port.access(True, 0x08, 0x12) == (None, False)
    assert encoder.template(0x12)[:8] == (8,) * 8
    assert port.access(True, 0x09, 0x12) == (None, False)
    assert port.access(False, 0x0C) == (0x88888888, False)
    assert port.access(False, 0x0D) == (0, False)


def test_control_and_core_reset(encoder):
    port = m.RegisterPort(encoder)
    encoder.apply(record(m.header(0x77, 4)))
    assert port.access(False, 0x13) == (1, False)
    assert port.access(True, 0x02, 0xFFFFFFFE) == (None, False)
    assert port.access(False, 0x18) == (0x0401, False)
    assert port.access(True, 0x02, 1) == (None, False)
    assert port.access(False, 0x13) == (0, False)
    assert port.access(False, 0x18) == (0, False)
    port.core_in_reset = True
    assert port.access(False, 0x10) == (None, True)
    assert port.access(True, 0x08, 3) == (None, True)
    assert port.access(False, 0x00) == (m.ID_VALUE, False)
    assert 3 not in encoder.templates


def test_generated_cases_are_current(tmp_path):
    m.generate(tmp_path, 1)
    for name in m.CASES:
        committed = (m.pathlib.Path(__file__).parent.parent / "tests" / "cases" / f"{name}.hex").read_text()
        fresh = (tmp_path / f"{name}.hex").read_text()
        assert fresh.splitlines()[1:] == committed.splitlines()[1:]
