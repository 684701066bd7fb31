# =============================================================================
# dce_model.py
# Transaction-level reference model of the read engine
# =============================================================================

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

NUM_STREAMS     = 8
LINE_BYTES      = 64
WORD_BYTES      = 8
LINE_MODULUS    = 1024
WINDOW_LINES    = 32
HEADER_BYTES    = 32
CHUNK_MAGIC     = 0x44435A34
MAX_COMP_LEN    = 65536
MAX_DECOMP_LEN  = 65536
MAX_OFFSET      = 4096
HISTORY_BYTES   = 4096
MIN_MATCH       = 4
RECENT_BYTES    = 48

ERR_NONE         = 0
ERR_MAGIC        = 1
ERR_COMP_LEN     = 2
ERR_DECOMP_LEN   = 3
ERR_DEST_ALIGN   = 4
ERR_OFFSET_RANGE = 8
ERR_OFFSET_HIST  = 9
ERR_OVERRUN      = 10
ERR_LAST_MATCH   = 11
ERR_OUT_LONG     = 12
ERR_OUT_SHORT    = 13

HEADER_ERRORS = (ERR_MAGIC, ERR_COMP_LEN, ERR_DECOMP_LEN, ERR_DEST_ALIGN)
FORMAT_ERRORS = (ERR_OFFSET_RANGE, ERR_OFFSET_HIST, ERR_OVERRUN,
                 ERR_LAST_MATCH, ERR_OUT_LONG, ERR_OUT_SHORT)

USER_LAST   = 1 << 32
USER_ERROR  = 1 << 33
FULL_STROBE = (1 << LINE_BYTES) - 1

STATUS_STOPPED = 1 << 0
STATUS_BUSY    = 1 << 1

# -----------------------------------------------------------------------------
# CRC-32C
# -----------------------------------------------------------------------------

CRC_POLY = 0x82F63B78


def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ CRC_POLY
            else:
                value >>= 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(data, crc=0):
    """CRC-32C of data, continued from the result crc of earlier bytes."""
    value = crc ^ 0xFFFFFFFF
    for byte in data:
        value = CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Chunk header
# -----------------------------------------------------------------------------

@dataclass
class Header:
    magic: int
    flags: int
    comp_len: int
    decomp_len: int
    dest: int

    @property
    def history_reset(self):
        return bool(self.flags & 1)

    @property
    def lines(self):
        return chunk_lines(self.comp_len)


def parse_header(line):
    return Header(magic=int.from_bytes(line[0:4], "little"),
                  flags=int.from_bytes(line[4:6], "little"),
                  comp_len=int.from_bytes(line[8:12], "little"),
                  decomp_len=int.from_bytes(line[12:16], "little"),
                  dest=int.from_bytes(line[16:24], "little"))


def header_error(header):
    # Checked in this order, so a header with several faults reports the first
    if header.magic != CHUNK_MAGIC:
        return ERR_MAGIC
    if not 1 <= header.comp_len <= MAX_COMP_LEN:
        return ERR_COMP_LEN
    if not 1 <= header.decomp_len <= MAX_DECOMP_LEN:
        return ERR_DECOMP_LEN
    if header.dest % LINE_BYTES:
        return ERR_DEST_ALIGN
    return ERR_NONE


def chunk_lines(comp_len):
    return -(-(HEADER_BYTES + comp_len) // LINE_BYTES)


# -----------------------------------------------------------------------------
# Body decoder
# -----------------------------------------------------------------------------

def decode_body(body, decomp_len, history=b""):
    """Decode one chunk body against the stream's valid history.

    Returns the bytes that the chunk writes and its format error code (0 when
    none). Every byte is bounded by len(body), which is the compressed length.
    Where two errors fall on one byte, the overrun (10) wins over output
    longer than D (12), because that byte does not exist in the body.
    """
    comp_len = len(body)
    valid = len(history)
    buffer = bytearray(history)
    start = len(buffer)
    pos = 0

    def written():
        return bytes(buffer[start:])

    while True:
        token = body[pos]
        pos += 1

        # Literal count
        literal_count = token >> 4
        if literal_count == 15:
            while True:
                if pos >= comp_len:
                    return written(), ERR_OVERRUN
                extension = body[pos]
                pos += 1
                literal_count += extension
                if extension != 255:
                    break

        # Literals
        produced = len(buffer) - start
        available = comp_len - pos
        room = decomp_len - produced
        overrun_at = available if literal_count > available else None
        overflow_at = room if literal_count > room else None
        if overrun_at is not None and (overflow_at is None or overrun_at <= overflow_at):
            buffer += body[pos:pos + overrun_at]
            return written(), ERR_OVERRUN
        if overflow_at is not None:
            buffer += body[pos:pos + overflow_at]
            return written(), ERR_OUT_LONG
        buffer += body[pos:pos + literal_count]
        pos += literal_count

        # End of body after literals
        if pos == comp_len:
            if len(buffer) - start < decomp_len:
                return written(), ERR_OUT_SHORT
            return written(), ERR_NONE

        # Offset
        if pos + 2 > comp_len:
            return written(), ERR_OVERRUN
        offset = body[pos] | (body[pos + 1] << 8)
        pos += 2
        if offset == 0 or offset > MAX_OFFSET:
            return written(), ERR_OFFSET_RANGE
        valid_now = min(HISTORY_BYTES, valid + len(buffer) - start)
        if offset > valid_now:
            return written(), ERR_OFFSET_HIST

        # Match length
        match_len = (token & 15) + MIN_MATCH
        if token & 15 == 15:
            while True:
                if pos >= comp_len:
                    return written(), ERR_OVERRUN
                extension = body[pos]
                pos += 1
                match_len += extension
                if extension != 255:
                    break

        # Match copy, byte by byte so that short offsets repeat
        room = decomp_len - (len(buffer) - start)
        for _ in range(min(match_len, room)):
            buffer.append(buffer[-offset])
        if match_len > room:
            return written(), ERR_OUT_LONG

        # End of body after a match
        if pos == comp_len:
            return written(), ERR_LAST_MATCH


# -----------------------------------------------------------------------------
# Egress writes
# -----------------------------------------------------------------------------

@dataclass
class Write:
    stream: int
    addr: int
    user: int
    strobe: int
    data: bytes

    @property
    def last(self):
        return bool(self.user & USER_LAST)

    @property
    def errored(self):
        return bool(self.user & USER_ERROR)


def strobe_mask(count):
    return (1 << count) - 1


def chunk_writes(stream, dest, decomp_len, output, error):
    """Egress writes of one chunk, in order."""
    crc = crc32c(output)
    end_user = USER_LAST | crc
    if error:
        end_user |= USER_ERROR
    count = len(output)
    writes = []

    # A full line that is not the line of byte D-1 has already left, so an
    # error after it leaves no output to mark.
    mark_alone = bool(error) and (count == 0 or (count % LINE_BYTES == 0 and count < decomp_len))

    line_count = -(-count // LINE_BYTES)
    for index in range(line_count):
        data = output[index * LINE_BYTES:(index + 1) * LINE_BYTES]
        final = index == line_count - 1 and not mark_alone
        writes.append(Write(stream=stream,
                            addr=dest + index * LINE_BYTES,
                            user=end_user if final else 0,
                            strobe=strobe_mask(len(data)),
                            data=bytes(data) + bytes(LINE_BYTES - len(data))))
    if mark_alone:
        writes.append(Write(stream=stream, addr=dest, user=end_user,
                            strobe=0, data=bytes(LINE_BYTES)))
    return writes


# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

@dataclass
class ChunkRecord:
    line: int
    header: Header
    error: int
    output: bytes
    writes: list


class Stream:
    """Parser state, history and status registers of one stream."""

    def __init__(self, number):
        self.number = number
        self.history = bytearray()
        self.line = 0
        self.stopped = False
        self.busy = False
        self.error = ERR_NONE
        self.crc = 0
        self.chunks = 0
        self.errors = 0
        self.restart_lines = []
        self.skip_to = None
        self.writes = []
        self.records = []

    # Registers
    @property
    def status(self):
        value = (self.error & 0xF) << 4
        value |= (self.line % LINE_MODULUS) << 16
        if self.stopped:
            value |= STATUS_STOPPED
        if self.busy:
            value |= STATUS_BUSY
        return value

    @property
    def count(self):
        return (self.chunks & 0xFFFF) | ((self.errors & 0xFFFF) << 16)

    @property
    def freed(self):
        """Freed line F once every line before the parser is released."""
        return self.line % LINE_MODULUS

    def restart(self, resume_line):
        """Write of STREAM_CTRL with RESTART, taken only while stopped."""
        if not self.stopped:
            return False
        distance = (resume_line - self.line) % LINE_MODULUS
        self.skip_to = self.line + distance
        self.stopped = False
        return True

    def run(self, lines, restart_lines=None):
        """Parse every line of lines (indexed by absolute line count).

        restart_lines holds the RESUME_LINE of each restart in order, one
        written each time the stream stops on a header error. A single int is
        one restart. Returns the writes made by this call.
        """
        if isinstance(restart_lines, int):
            restart_lines = [restart_lines]
        if restart_lines is not None:
            self.restart_lines += list(restart_lines)
        first_write = len(self.writes)
        while True:
            if self.skip_to is not None:
                self.line = min(self.skip_to, len(lines))
                if self.line < self.skip_to:
                    break
                self.skip_to = None
            if self.stopped:
                if not self.restart_lines:
                    break
                self.restart(self.restart_lines.pop(0))
                continue
            if self.line >= len(lines):
                break

            header = parse_header(lines[self.line])
            code = header_error(header)
            if code:
                self.stopped = True
                self.error = code
                self.chunks += 1
                self.errors += 1
                self.records.append(ChunkRecord(self.line, header, code, b"", []))
                continue

            line_count = header.lines
            if self.line + line_count > len(lines):
                self.busy = True
                break
            self.busy = False
            self.parse_chunk(header, lines[self.line:self.line + line_count])
            self.line += line_count
        return self.writes[first_write:]

    def parse_chunk(self, header, chunk_lines_data):
        data = b"".join(chunk_lines_data)
        body = data[HEADER_BYTES:HEADER_BYTES + header.comp_len]
        if header.history_reset:
            self.history = bytearray()
        output, error = decode_body(body, header.decomp_len, bytes(self.history))
        writes = chunk_writes(self.number, header.dest, header.decomp_len, output, error)
        self.writes += writes
        self.records.append(ChunkRecord(self.line, header, error, output, writes))
        self.crc = crc32c(output)
        self.chunks += 1
        if error:
            self.errors += 1
            self.error = error
            self.history = bytearray()
        else:
            self.history += output
            del self.history[:-HISTORY_BYTES]


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    """Eight streams, each fed its own lines in line order."""

    def __init__(self):
        self.streams = [Stream(number) for number in range(NUM_STREAMS)]

    def run(self, lines_by_stream, restarts=None):
        restarts = restarts or {}
        for number, lines in enumerate(lines_by_stream):
            self.streams[number].run(lines, restarts.get(number))
        return [stream.writes for stream in self.streams]


# -----------------------------------------------------------------------------
# Window and credit
# -----------------------------------------------------------------------------

def in_window(freed, line):
    """Whether line (modulo 1,024) lies in the window that starts at F."""
    return (line - freed) % LINE_MODULUS < WINDOW_LINES


def credit_word(stream, freed):
    return (stream << 29) | (freed % LINE_MODULUS)


class Window:
    """Acceptance rules of one stream's window."""

    def __init__(self):
        self.freed = 0
        self.landed = set()

    def write(self, line):
        """Returns True when the beat is written, False for SLVERR."""
        line %= LINE_MODULUS
        if not in_window(self.freed, line) or line in self.landed:
            return False
        self.landed.add(line)
        return True

    def free(self):
        """Frees the line at F once it has landed and been released."""
        self.landed.discard(self.freed)
        self.freed = (self.freed + 1) % LINE_MODULUS
