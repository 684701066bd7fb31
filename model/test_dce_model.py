# =============================================================================
# test_dce_model.py
# Unit tests of the reference model and encoder
# =============================================================================

import random

import pytest

import dce_model as dm
import lz_encoder as lz

DEST = 0x1234_5678_0000_0040


def chunk(body, decomp_len, dest=DEST, flags=0, comp_len=None):
    return lz.make_chunk(bytes(body), decomp_len, dest, flags, comp_len=comp_len)


def run(*chunks, restart_line=None):
    stream = dm.Stream(3)
    lines = [line for item in chunks for line in item]
    stream.run(lines, restart_line)
    return stream


def seq(literals, offset=0, match_len=0):
    return lz.encode_sequence(lz.Sequence(bytes(literals), offset, match_len))


# -----------------------------------------------------------------------------
# CRC-32C
# -----------------------------------------------------------------------------

def test_crc_check_value():
    assert dm.crc32c(b"123456789") == 0xE3069283


def test_crc_continues():
    data = bytes(range(200))
    assert dm.crc32c(data[80:], dm.crc32c(data[:80])) == dm.crc32c(data)
    assert dm.crc32c(b"") == 0


# -----------------------------------------------------------------------------
# Good chunks
# -----------------------------------------------------------------------------

def test_literals_only():
    data = bytes(range(100))
    stream = run(chunk(seq(data), 100))
    assert [write.addr for write in stream.writes] == [DEST, DEST + 64]
    assert stream.writes[0].user == 0
    assert stream.writes[0].strobe == dm.FULL_STROBE
    assert stream.writes[1].user == dm.USER_LAST | dm.crc32c(data)
    assert stream.writes[1].strobe == (1 << 36) - 1
    assert stream.writes[1].data == data[64:] + bytes(28)
    assert stream.crc == dm.crc32c(data)
    assert stream.count == 1
    assert stream.status == (3 << 16)


def test_short_offset_repeats():
    body = seq(b"ab", 2, 10) + seq(b"")
    stream = run(chunk(body, 12))
    assert stream.records[0].output == b"ab" * 6
    assert stream.records[0].error == 0


def test_match_extension():
    body = seq(b"x", 1, 4 + 15 + 255 + 3) + seq(b"yz")
    stream = run(chunk(body, 1 + 277 + 2))
    assert stream.records[0].output == b"x" * 278 + b"yz"


def test_linked_chunks_share_history():
    first = chunk(seq(b"0123456789"), 10)
    second = chunk(seq(b"", 10, 10) + seq(b"!"), 11)
    stream = run(first, second)
    assert stream.records[1].output == b"0123456789!"
    assert stream.records[1].error == 0


def test_history_reset_flag():
    first = chunk(seq(b"0123456789"), 10)
    second = chunk(seq(b"a", 2, 4) + seq(b""), 5, flags=1)
    stream = run(first, second)
    assert stream.records[1].error == dm.ERR_OFFSET_HIST
    assert stream.records[1].output == b"a"


def test_history_window_is_4096():
    data = bytes(random.Random(1).randbytes(5000))
    first = chunk(seq(data), 5000)
    reach = chunk(seq(b"", 4096, 4) + seq(b""), 4)
    stream = run(first, reach)
    assert stream.records[1].output == data[904:908]
    beyond = chunk(seq(b"", 4097, 4) + seq(b""), 4)
    assert run(first, beyond).records[1].error == dm.ERR_OFFSET_RANGE


@pytest.mark.parametrize("seed", range(6))
def test_round_trip(seed):
    encoder = lz.StreamEncoder(seed, dest_base=DEST)
    outputs = []
    for index in range(12):
        decomp_len = encoder.rng.randint(1, 3000)
        builder = encoder.good_chunk(decomp_len, shape=lz.WORKLOAD_SHAPE, history_reset=index == 5)
        outputs.append(builder.output())
    stream = dm.Stream(0)
    stream.run(encoder.lines)
    assert [record.output for record in stream.records] == outputs
    assert all(record.error == 0 for record in stream.records)
    assert stream.line == len(encoder.lines)
    lasts = [write for write in stream.writes if write.last]
    assert [write.user & 0xFFFFFFFF for write in lasts] == [dm.crc32c(out) for out in outputs]
    for record, output in zip(stream.records, outputs):
        addresses = [write.addr for write in record.writes]
        assert addresses == [record.header.dest + 64 * k for k in range(-(-len(output) // 64))]


# -----------------------------------------------------------------------------
# Header errors
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("field, value, code", [
    ("magic", 0x44435A35, dm.ERR_MAGIC),
    ("comp_len", 0, dm.ERR_COMP_LEN),
    ("comp_len", 65537, dm.ERR_COMP_LEN),
    ("decomp_len", 0, dm.ERR_DECOMP_LEN),
    ("decomp_len", 65537, dm.ERR_DECOMP_LEN),
    ("dest", DEST + 8, dm.ERR_DEST_ALIGN),
])
def test_header_error_stops(field, value, code):
    good = chunk(seq(b"good"), 4)
    fields = {"comp_len": 5, "decomp_len": 4, "dest": DEST, "magic": dm.CHUNK_MAGIC}
    fields[field] = value
    bad = lz.make_chunk(seq(b"good"), fields["decomp_len"], fields["dest"],
                        magic=fields["magic"], comp_len=fields["comp_len"], line_count=2)
    stream = run(good, bad, good)
    assert len(stream.writes) == 1
    assert stream.stopped
    assert stream.status == dm.STATUS_STOPPED | (code << 4) | (1 << 16)
    assert stream.count == 2 | (1 << 16)
    assert stream.crc == dm.crc32c(b"good")

    restarted = run(good, bad, good, restart_line=3)
    assert not restarted.stopped
    assert len(restarted.writes) == 2
    assert restarted.status == (code << 4) | (4 << 16)
    assert restarted.count == 3 | (1 << 16)


def test_restart_at_stopped_line_parses_it_again():
    bad = lz.make_chunk(seq(b"a"), 1, DEST, magic=0)
    stream = run(bad, restart_line=0)
    assert stream.stopped
    assert stream.line == 0
    assert stream.chunks == 2


def test_restart_ignored_unless_stopped():
    stream = dm.Stream(0)
    assert not stream.restart(5)


# -----------------------------------------------------------------------------
# Format errors
# -----------------------------------------------------------------------------

def marked(stream, index=0):
    record = stream.records[index]
    final = record.writes[-1]
    assert final.user == dm.USER_ERROR | dm.USER_LAST | dm.crc32c(record.output)
    assert all(write.user == 0 for write in record.writes[:-1])
    return record


def test_offset_zero():
    stream = run(chunk(seq(b"abc", 0, 4) + seq(b"tail"), 11), chunk(seq(b"next"), 4))
    record = marked(stream)
    assert record.error == dm.ERR_OFFSET_RANGE
    assert record.output == b"abc"
    assert stream.records[1].error == 0
    assert stream.status == (dm.ERR_OFFSET_RANGE << 4) | (2 << 16)
    assert stream.count == 2 | (1 << 16)


def test_offset_4097():
    data = bytes(5000)
    stream = run(chunk(seq(data), 5000), chunk(seq(b"", 4097, 4) + seq(b""), 4))
    record = marked(stream, 1)
    assert record.error == dm.ERR_OFFSET_RANGE
    assert record.writes[0].strobe == 0
    assert record.writes[0].addr == DEST


def test_offset_beyond_valid_history():
    stream = run(chunk(seq(b"abcd", 5, 4) + seq(b""), 8))
    assert marked(stream).error == dm.ERR_OFFSET_HIST
    assert stream.records[0].output == b"abcd"


def test_history_reset_after_format_error():
    first = chunk(seq(b"abcd", 0, 4) + seq(b""), 8)
    second = chunk(seq(b"", 2, 4) + seq(b""), 4)
    stream = run(first, second)
    assert stream.records[1].error == dm.ERR_OFFSET_HIST


def test_overrun_in_literals():
    body = seq(bytes(range(30)))
    stream = run(chunk(body[:20], 30))
    record = marked(stream)
    assert record.error == dm.ERR_OVERRUN
    assert record.output == bytes(range(30))[:18]


def test_overrun_in_offset_byte():
    body = seq(b"xy", 1, 4)[:4]
    record = marked(run(chunk(body, 10)))
    assert record.error == dm.ERR_OVERRUN
    assert record.output == b"xy"


def test_overrun_in_extension_byte():
    record = marked(run(chunk(bytes([0xF0, 255]), 300)))
    assert record.error == dm.ERR_OVERRUN
    assert record.output == b""
    record = marked(run(chunk(seq(b"q", 1, 30)[:4], 31)))
    assert record.error == dm.ERR_OVERRUN
    assert record.output == b"q"


def test_body_ends_after_match():
    record = marked(run(chunk(seq(b"ab", 2, 6), 8)))
    assert record.error == dm.ERR_LAST_MATCH
    assert record.output == b"abababab"


def test_output_longer_than_d():
    record = marked(run(chunk(seq(b"ab", 1, 10) + seq(b"end"), 7)))
    assert record.error == dm.ERR_OUT_LONG
    assert record.output == b"abbbbbb"


def test_output_longer_ties_with_overrun():
    # The first missing literal is also the first byte past D
    record = marked(run(chunk(seq(bytes(10))[:6], 5)))
    assert record.error == dm.ERR_OVERRUN
    assert len(record.output) == 5


def test_output_shorter_than_d():
    record = marked(run(chunk(seq(b"short"), 9)))
    assert record.error == dm.ERR_OUT_SHORT
    assert record.output == b"short"


def test_mark_alone_after_full_line():
    data = bytes(range(64))
    stream = run(chunk(seq(data), 100))
    record = stream.records[0]
    assert record.error == dm.ERR_OUT_SHORT
    assert [write.strobe for write in record.writes] == [dm.FULL_STROBE, 0]
    assert record.writes[0].user == 0
    assert record.writes[1].addr == DEST
    assert record.writes[1].user == dm.USER_ERROR | dm.USER_LAST | dm.crc32c(data)


def test_last_line_marked_when_held():
    data = bytes(range(64))
    record = marked(run(chunk(seq(data, 1, 4) + seq(b""), 64)))
    assert record.error == dm.ERR_OUT_LONG
    assert [write.strobe for write in record.writes] == [dm.FULL_STROBE]


def test_parse_resumes_after_chunk_lines():
    long_body = seq(b"x", 0, 4) + bytes(200)
    stream = run(chunk(long_body, 10), chunk(seq(b"ok"), 2))
    assert stream.records[1].line == dm.chunk_lines(len(long_body))
    assert stream.records[1].output == b"ok"


# -----------------------------------------------------------------------------
# Error injector
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("code, variant", [
    (8, "zero"), (8, "4097"), (8, "big"), (8, "first"), (8, "boundary"), (9, "reset"),
    (10, "literal"), (10, "last_token"), (10, "offset"), (10, "literal_extension"),
    (10, "match_extension"), (11, ""), (11, "short"), (12, "literal"), (12, "match"),
    (13, ""), (13, "lines"),
])
@pytest.mark.parametrize("place", ["header", "middle", "last"])
def test_error_injector(code, variant, place):
    encoder = lz.StreamEncoder(7, dest_base=DEST)
    encoder.good_chunk(500)
    encoder.format_error_chunk(code, variant, place)
    encoder.good_chunk(300)
    stream = dm.Stream(0)
    stream.run(encoder.lines)
    assert [record.error for record in stream.records] == [0, code, 0]


# -----------------------------------------------------------------------------
# Window
# -----------------------------------------------------------------------------

def test_window():
    window = dm.Window()
    assert window.write(31)
    assert not window.write(31)
    assert not window.write(32)
    window.free()
    assert window.write(32)
    assert dm.in_window(1020, 5)
    assert not dm.in_window(1020, 28)
    assert dm.credit_word(5, 1023) == (5 << 29) | 1023
