# =============================================================================
# lz_encoder.py
# Shape-driven chunk encoder and error injector for test data
# =============================================================================

import random
from collections import Counter
from dataclasses import dataclass, field

from dce_model import (CHUNK_MAGIC, HEADER_BYTES, HISTORY_BYTES, LINE_BYTES,
                       MAX_OFFSET, MIN_MATCH)

# -----------------------------------------------------------------------------
# Sequences and chunks
# -----------------------------------------------------------------------------


@dataclass
class Sequence:
    literals: bytes
    offset: int = 0
    match_len: int = 0

    @property
    def last(self):
        return self.match_len == 0


def length_extension(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return bytes(out)


def encode_sequence(sequence):
    literal_count = len(sequence.literals)
    literal_nibble = min(literal_count, 15)
    match_nibble = 0
    if not sequence.last:
        match_nibble = min(sequence.match_len - MIN_MATCH, 15)
    out = bytearray([(literal_nibble << 4) | match_nibble])
    if literal_nibble == 15:
        out += length_extension(literal_count - 15)
    out += sequence.literals
    if sequence.last:
        return bytes(out)
    out += sequence.offset.to_bytes(2, "little")
    if match_nibble == 15:
        out += length_extension(sequence.match_len - MIN_MATCH - 15)
    return bytes(out)


def encoded_size(literal_count, match_len=0):
    size = 1 + literal_count
    if literal_count >= 15:
        size += (literal_count - 15) // 255 + 1
    if match_len:
        size += 2
        if match_len - MIN_MATCH >= 15:
            size += (match_len - MIN_MATCH - 15) // 255 + 1
    return size


def make_header(comp_len, decomp_len, dest, flags=0, magic=CHUNK_MAGIC):
    header = bytearray(HEADER_BYTES)
    header[0:4] = (magic & 0xFFFFFFFF).to_bytes(4, "little")
    header[4:6] = flags.to_bytes(2, "little")
    header[8:12] = (comp_len & 0xFFFFFFFF).to_bytes(4, "little")
    header[12:16] = (decomp_len & 0xFFFFFFFF).to_bytes(4, "little")
    header[16:24] = (dest & (2**64 - 1)).to_bytes(8, "little")
    return bytes(header)


def make_chunk(body, decomp_len, dest, flags=0, magic=CHUNK_MAGIC,
               comp_len=None, padding=None, line_count=None):
    """Header, body and padding cut into 64-byte lines."""
    if comp_len is None:
        comp_len = len(body)
    data = bytearray(make_header(comp_len, decomp_len, dest, flags, magic))
    data += body
    if line_count is None:
        line_count = -(-len(data) // LINE_BYTES)
    pad = line_count * LINE_BYTES - len(data)
    data += padding[:pad] if padding is not None else bytes(pad)
    data += bytes(line_count * LINE_BYTES - len(data))
    return [bytes(data[index:index + LINE_BYTES]) for index in range(0, len(data), LINE_BYTES)]


# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------


@dataclass
class Shape:
    """Weighted ranges (weight, low, high) for each part of a sequence."""
    literals: list = field(default_factory=lambda: [(1, 0, 15)])
    match_lens: list = field(default_factory=lambda: [(1, 4, 32)])
    offsets: list = field(default_factory=lambda: [(1, 1, 4096)])
    # Least output of a match sequence (literals plus match), 0 for none
    min_output: int = 0


def draw(rng, ranges):
    total = sum(weight for weight, _, _ in ranges)
    pick = rng.uniform(0, total)
    for weight, low, high in ranges:
        pick -= weight
        if pick <= 0:
            return rng.randint(low, high)
    _, low, high = ranges[-1]
    return rng.randint(low, high)


WORKLOAD_SHAPE = Shape(
    literals=[(30, 0, 0), (60, 1, 15), (4, 16, 120)],
    match_lens=[(80, 4, 32), (5, 33, 64)],
    offsets=[(10, 1, 7), (40, 8, 64), (50, 65, 4096)],
    min_output=8)

SHORT_SHAPE = Shape(
    literals=[(1, 0, 14)],
    match_lens=[(1, 4, 18)],
    offsets=[(1, 1, 64), (1, 65, 4096)])


# -----------------------------------------------------------------------------
# Chunk builder
# -----------------------------------------------------------------------------


class ChunkBuilder:
    """Builds one chunk body sequence by sequence against a stream's history.

    The output follows from the shape: a literal is a random byte and a match
    byte is the output byte at the chosen offset, so every offset is valid by
    construction unless an error is asked for.
    """

    def __init__(self, rng, history=b""):
        self.rng = rng
        self.buffer = bytearray(history)
        self.start = len(self.buffer)
        self.body = bytearray()
        self.stats = Counter()
        self.last_kind = None

    @property
    def produced(self):
        return len(self.buffer) - self.start

    @property
    def valid(self):
        return min(HISTORY_BYTES, len(self.buffer))

    def output(self):
        return bytes(self.buffer[self.start:])

    def literals(self, count):
        return self.rng.randbytes(count)

    def add(self, sequence):
        self.body += encode_sequence(sequence)
        self.buffer += sequence.literals
        self.stats["literal"] += len(sequence.literals)
        if sequence.match_len:
            kind = "recent" if sequence.offset <= 64 else "history"
            self.stats[kind] += sequence.match_len
            if sequence.offset < 8:
                self.stats["short_offsets"] += 1
            if kind == "history" and not sequence.literals and self.last_kind == "history":
                self.stats["back_to_back"] += 1
            self.last_kind = kind
        else:
            self.last_kind = None
        for _ in range(sequence.match_len):
            self.buffer.append(self.buffer[-sequence.offset])

    def match(self, literal_count, offset, match_len):
        self.add(Sequence(self.literals(literal_count), offset, match_len))

    def finish(self, literal_count=0):
        self.add(Sequence(self.literals(literal_count)))

    def fit_offset(self, offset, literal_count):
        limit = min(MAX_OFFSET, len(self.buffer) + literal_count)
        if offset <= limit:
            return offset
        return self.rng.randint(1, limit) if limit else 0

    def random_sequence(self, shape, room):
        """One match sequence of at most room output bytes, or None."""
        literal_count = draw(self.rng, shape.literals)
        match_len = draw(self.rng, shape.match_lens)
        if room < max(MIN_MATCH, shape.min_output):
            return None
        match_len = max(match_len, shape.min_output - literal_count)
        if literal_count + MIN_MATCH > room:
            literal_count = self.rng.randint(0, room - MIN_MATCH)
        match_len = min(match_len, room - literal_count)
        if len(self.buffer) + literal_count == 0:
            literal_count = 1
            if literal_count + match_len > room:
                return None
        offset = self.fit_offset(draw(self.rng, shape.offsets), literal_count)
        return Sequence(self.literals(literal_count), offset, match_len)

    def fill(self, shape, decomp_len, reserve=0):
        """Random sequences until fewer than reserve + a minimum match remain."""
        while True:
            sequence = self.random_sequence(shape, decomp_len - reserve - self.produced)
            if sequence is None:
                return
            self.add(sequence)

    def reach(self, shape, target):
        """Random sequences until exactly target bytes have been produced."""
        self.fill(shape, target - 8)
        remainder = target - self.produced
        self.match(remainder - MIN_MATCH, self.fit_offset(self.rng.randint(1, 64), remainder - MIN_MATCH),
                   MIN_MATCH)

    def filler(self, size, room):
        """Adds match sequences of exactly size body bytes and at most room
        output bytes. Returns False where no such filler exists."""
        pieces = []
        remaining = size
        while remaining:
            if remaining >= 19 or 3 <= remaining <= 17:
                piece = min(remaining, 200)
                if remaining - piece in (1, 2, 18):
                    piece -= 3
            elif remaining == 18:
                piece = 3
            else:
                return False
            pieces.append(piece)
            remaining -= piece
        for piece in pieces:
            literal_count = piece - 3 if piece <= 17 else piece - 4
            if literal_count + MIN_MATCH > room:
                return False
            if len(self.buffer) + literal_count == 0:
                return False
            offset = self.fit_offset(self.rng.randint(1, 64), literal_count)
            self.match(literal_count, offset, MIN_MATCH)
            room -= literal_count + MIN_MATCH
        return True


# -----------------------------------------------------------------------------
# Stream encoder
# -----------------------------------------------------------------------------


class StreamEncoder:
    """Chunks of one stream, linked through the stream's own history."""

    def __init__(self, seed, dest_base=0):
        self.rng = random.Random(seed)
        self.history = bytearray()
        self.lines = []
        self.dest = dest_base
        self.chunk_notes = []
        self.stats = Counter()
        self.total = 0

    @property
    def produced(self):
        return self.total

    def next_dest(self, decomp_len):
        dest = self.dest
        self.dest += -(-decomp_len // LINE_BYTES) * LINE_BYTES
        return dest

    def builder(self, history_reset=False):
        if history_reset:
            return ChunkBuilder(self.rng)
        return ChunkBuilder(self.rng, bytes(self.history[-HISTORY_BYTES:]))

    def commit(self, lines, output=None, history_reset=False, error=False, note=""):
        """Appends a chunk's lines and tracks the history that the engine keeps."""
        first_line = len(self.lines)
        self.lines += lines
        if history_reset:
            self.history = bytearray()
        if error:
            self.history = bytearray()
        elif output is not None:
            self.total += len(output)
            self.history += output
            del self.history[:-HISTORY_BYTES]
        self.chunk_notes.append((first_line, len(lines), note))
        return first_line

    def good_chunk(self, decomp_len, shape=SHORT_SHAPE, history_reset=False,
                   builder=None, note="good"):
        if builder is None:
            builder = self.builder(history_reset)
        builder.fill(shape, decomp_len)
        builder.finish(decomp_len - builder.produced)
        flags = 1 if history_reset else 0
        lines = make_chunk(bytes(builder.body), decomp_len, self.next_dest(decomp_len), flags,
                           padding=self.rng.randbytes(LINE_BYTES))
        self.commit(lines, builder.output(), history_reset, note=note)
        self.stats.update(builder.stats)
        return builder

    def chunk_from(self, builder, decomp_len=None, history_reset=False, error=False,
                   comp_len=None, note=""):
        """Closes a hand-built body into a chunk."""
        if decomp_len is None:
            decomp_len = builder.produced
        flags = 1 if history_reset else 0
        lines = make_chunk(bytes(builder.body), decomp_len, self.next_dest(max(decomp_len, 1)),
                           flags, comp_len=comp_len, padding=self.rng.randbytes(LINE_BYTES))
        self.commit(lines, builder.output(), history_reset, error=error, note=note)
        self.stats.update(builder.stats)
        return lines

    def skipped_lines(self, count):
        """Lines of random bytes that a restart skips. No chunk starts in them."""
        lines = [self.rng.randbytes(LINE_BYTES) for _ in range(count)]
        return self.commit(lines, note=f"{count} skipped lines")

    # -------------------------------------------------------------------------
    # Header errors
    # -------------------------------------------------------------------------

    def header_error_chunk(self, kind, line_count=2):
        """A chunk-sized run of lines whose header is bad. The history is left
        as it was, since a header error makes no output."""
        comp_len = line_count * LINE_BYTES - HEADER_BYTES - self.rng.randint(0, 20)
        decomp_len = self.rng.randint(64, 4096)
        dest = self.dest
        magic = CHUNK_MAGIC
        if kind == "magic":
            magic ^= 1 << self.rng.randrange(32)
        elif kind == "comp_zero":
            comp_len = 0
        elif kind == "comp_big":
            comp_len = 65537 + self.rng.randrange(2**20)
        elif kind == "decomp_zero":
            decomp_len = 0
        elif kind == "decomp_big":
            decomp_len = 65537 + self.rng.randrange(2**20)
        elif kind == "dest_align":
            dest += self.rng.randint(1, 63)
        else:
            raise ValueError(kind)
        body = self.rng.randbytes(line_count * LINE_BYTES - HEADER_BYTES)
        lines = make_chunk(body, decomp_len, dest, magic=magic, comp_len=comp_len,
                           line_count=line_count)
        return self.commit(lines, note=f"header error {kind}")

    # -------------------------------------------------------------------------
    # Format errors
    # -------------------------------------------------------------------------

    def prefix_to(self, builder, target, room):
        """Good sequences until the body is exactly target bytes long."""
        while len(builder.body) + 60 < target:
            sequence = builder.random_sequence(SHORT_SHAPE, room - builder.produced)
            if sequence is None:
                break
            builder.add(sequence)
        gap = target - len(builder.body)
        if gap == 0:
            return True
        return builder.filler(gap, room - builder.produced)

    def place_end(self, place, length_hint=4):
        """Chunk byte index (from the header's first byte) of an error's byte.

        header: inside the header's line. middle: mid-line in a middle line.
        last: in the last 8-byte word of the chunk's last line.
        """
        if place == "header":
            return self.rng.randint(HEADER_BYTES + 8, LINE_BYTES - 8)
        if place == "middle":
            return LINE_BYTES * (length_hint // 2) + self.rng.randint(16, 40)
        if place == "last":
            return LINE_BYTES * length_hint + self.rng.randint(56, 59)
        raise ValueError(place)

    def format_error_chunk(self, code, variant="", place="middle", history_reset=False, tail=None):
        """A chunk with a valid header whose body has the given format error.

        The error's byte is put at the chosen place. The engine resets the
        stream's history after the chunk, and so does the encoder. For an
        offset error away from the last word, tail sets how many body bytes
        follow the end of the offset's line.
        """
        for _ in range(200):
            result = self.try_format_error(code, variant, place, history_reset, tail)
            if result is not None:
                body, decomp_len, flags = result
                lines = make_chunk(body, decomp_len, self.next_dest(decomp_len), flags,
                                   padding=self.rng.randbytes(LINE_BYTES))
                return self.commit(lines, error=True,
                                   note=f"format error {code} {variant} at {place}".replace("  ", " "))
        raise RuntimeError(f"no chunk for error {code} {variant} {place}")

    def try_format_error(self, code, variant, place, history_reset, tail=None):
        rng = self.rng
        if code == 9 and variant == "reset":
            history_reset = True
        builder = self.builder(history_reset)
        flags = 1 if history_reset else 0
        room = 60000
        target = self.place_end(place, rng.randint(3, 6))

        # Offset errors: target is the offset's first byte
        if code in (8, 9):
            literal_count = rng.randint(0, 6)
            if variant in ("first", "boundary"):
                literal_count = 0
            if code == 9 and variant == "reset" or variant == "first":
                target = HEADER_BYTES + 1 + literal_count
            start = target - HEADER_BYTES - 1 - literal_count
            if variant == "boundary":
                # The output before the bad offset ends on a line boundary
                builder.reach(SHORT_SHAPE, LINE_BYTES * rng.randint(1, 4))
            elif start < 0 or not self.prefix_to(builder, start, room):
                return None
            valid_now = min(HISTORY_BYTES, len(builder.buffer) + literal_count)
            if code == 8:
                offset = 0 if variant in ("zero", "first", "boundary") else (4097 if variant == "4097" else rng.randint(4097, 65535))
            else:
                if valid_now >= MAX_OFFSET:
                    return None
                offset = rng.randint(valid_now + 1, min(MAX_OFFSET, valid_now + 64))
            match_len = rng.randint(4, 18)
            builder.body += bytes([(literal_count << 4) | (match_len - 4)])
            builder.body += builder.literals(literal_count)
            builder.buffer += builder.body[-literal_count:] if literal_count else b""
            builder.body += offset.to_bytes(2, "little")
            tail_data = self.tail_bytes(target, place, tail)
            builder.body += tail_data
            decomp_len = builder.produced + match_len + len(tail_data)
            return bytes(builder.body), decomp_len, flags

        # Overruns: target is the last byte of the body
        if code == 10:
            end = target - HEADER_BYTES + 1
            if variant == "literal":
                literal_count = rng.randint(20, 120)
                head = bytes([0xF0]) + length_extension(literal_count - 15)
                kept = rng.randint(1, 12)
            elif variant == "last_token":
                literal_count = rng.randint(6, 14)
                head = bytes([literal_count << 4])
                kept = rng.randint(0, literal_count - 1)
            elif variant == "offset":
                literal_count = rng.randint(0, 6)
                head = bytes([(literal_count << 4) | rng.randint(0, 14)])
                kept = literal_count
            elif variant == "literal_extension":
                literal_count = 15 + 255 * rng.randint(1, 3)
                head = bytes([0xF0]) + bytes([255] * rng.randint(0, 2))
                kept = 0
            elif variant == "match_extension":
                literal_count = rng.randint(0, 6)
                head = bytes([(literal_count << 4) | 15])
                kept = literal_count
            else:
                raise ValueError(variant)
            extra = 1 if variant == "offset" else (2 if variant == "match_extension" else 0)
            start = end - len(head) - kept - extra
            if start < 0 or not self.prefix_to(builder, start, room):
                return None
            if variant in ("offset", "match_extension") and len(builder.buffer) + kept == 0:
                return None
            builder.body += head
            builder.body += builder.literals(kept)
            builder.buffer += builder.body[len(builder.body) - kept:]
            if variant == "offset":
                builder.body.append(rng.randint(1, 255))
            if variant == "match_extension":
                offset = rng.randint(1, min(MAX_OFFSET, len(builder.buffer)))
                builder.body += offset.to_bytes(2, "little")
            decomp_len = builder.produced + literal_count - kept + 40
            return bytes(builder.body), decomp_len, flags

        # Match at the end: target is the match's last body byte
        if code == 11:
            literal_count = rng.randint(0, 6)
            end = target - HEADER_BYTES + 1
            start = end - 3 - literal_count
            if start < 0 or not self.prefix_to(builder, start, room):
                return None
            if len(builder.buffer) + literal_count == 0:
                return None
            offset = builder.fit_offset(rng.randint(1, 4096), literal_count)
            builder.match(literal_count, offset, rng.randint(4, 18))
            decomp_len = builder.produced + (rng.randint(1, 30) if variant == "short" else 0)
            return bytes(builder.body), decomp_len, flags

        # Output longer than D: target is the literal or match where it passes D
        if code == 12:
            literal_count = rng.randint(4, 10)
            start = target - HEADER_BYTES - 1 - (literal_count // 2 if variant == "literal" else literal_count)
            if start < 0 or not self.prefix_to(builder, start, room):
                return None
            before = builder.produced
            if len(builder.buffer) + literal_count == 0:
                return None
            offset = builder.fit_offset(rng.randint(1, 4096), literal_count)
            builder.match(literal_count, offset, rng.randint(4, 18))
            builder.fill(SHORT_SHAPE, builder.produced + 200)
            builder.finish(rng.randint(0, 10))
            if variant == "literal":
                decomp_len = before + literal_count // 2
            else:
                decomp_len = before + literal_count + rng.randint(0, 3)
            if decomp_len < 1:
                return None
            return bytes(builder.body), decomp_len, flags

        # Output shorter than D: target is the body's last byte
        if code == 13:
            literal_count = rng.randint(0, 10)
            end = target - HEADER_BYTES + 1
            if variant == "lines":
                builder.fill(SHORT_SHAPE, 64 * rng.randint(1, 6))
                builder.finish(-builder.produced % 64)
            else:
                if not self.prefix_to(builder, end - 1 - literal_count, room):
                    return None
                builder.finish(literal_count)
            if builder.produced == 0:
                return None
            decomp_len = builder.produced + rng.choice([1, 7, 64, 500])
            return bytes(builder.body), decomp_len, flags
        raise ValueError(code)

    def tail_bytes(self, target, place, tail=None):
        """Body bytes after an offset error, ending in the same line at the
        last place so that the error sits in the chunk's last word."""
        if place == "last":
            return self.rng.randbytes(LINE_BYTES - 1 - target % LINE_BYTES - 1)
        if tail is None:
            tail = self.rng.randint(8, 120)
        return self.rng.randbytes(LINE_BYTES - target % LINE_BYTES + tail)
