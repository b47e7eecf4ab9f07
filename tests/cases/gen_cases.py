#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_cases.py  Writes the testbench cases and expected reports
# ---------------------------------------------------------------

import argparse
import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import deflate_writer as dw  # noqa: E402
import dse_case  # noqa: E402
import dse_model  # noqa: E402
import rule_images  # noqa: E402
from deflate_writer import Raw  # noqa: E402
from dse_case import Packet  # noqa: E402

GENERATOR = "tests/cases/gen_cases.py"
MAX_PACKET = 1500

MARKER_START = 0xFE
MARKER_END   = 0xFD
MARKER_FLOW  = 0xF0

# ---------------------------------------------------------------
# Data
# ---------------------------------------------------------------

VOCABULARY_SOURCE = random.Random(1951)
VOCABULARY = [
    bytes(VOCABULARY_SOURCE.choice(b"etaoinshrdlucmfwypvbgkqjxz")
          for _ in range(VOCABULARY_SOURCE.randrange(2, 10)))
    for _ in range(300)
] + [b"GET", b"POST", b"HTTP/1.1", b"Host:", b"user", b"root", b"admin", b"/index.html"]

SCAN_STRINGS = [pattern for pattern, _ in rule_images.SCAN_PATTERNS]


def text(rng, size, pattern_rate=0.01):
    """Words, spaces and newlines, with the scan patterns now and then."""
    output = bytearray()
    while len(output) < size:
        if rng.random() < pattern_rate:
            output += rng.choice(SCAN_STRINGS)
        else:
            output += rng.choice(VOCABULARY)
        output += b"\n" if rng.random() < 0.08 else b" "
    return bytes(output[:size])


def binary(rng, size):
    """Random bytes, runs and repeats of earlier pieces."""
    output = bytearray()
    while len(output) < size:
        choice = rng.random()
        if choice < 0.4 or len(output) < 16:
            output += bytes(rng.randrange(256) for _ in range(rng.randrange(1, 40)))
        elif choice < 0.6:
            output += bytes([rng.randrange(256)]) * rng.randrange(3, 80)
        else:
            start = rng.randrange(len(output))
            output += output[start:start + rng.randrange(3, 200)]
    return bytes(output[:size])


def token_program(rng, size, literal, match_rate, length_choice, distance_choice, avoid=b"", history=b""):
    """Random literals and back-references; returns (tokens, bytes)."""
    output = bytearray(history)
    tokens = []
    while len(output) - len(history) < size:
        if len(output) >= 3 and rng.random() < match_rate:
            length = length_choice(rng)
            distance = distance_choice(rng, len(output))
            if 1 <= distance <= min(len(output), 32768):
                copied = dw.apply_tokens([(length, distance)], output[-32768:])
                if not any(byte in avoid for byte in copied):
                    tokens.append((length, distance))
                    output += copied
                    continue
        byte = literal(rng)
        tokens.append(byte)
        output.append(byte)
    return tokens, bytes(output[len(history):])


def text_literal(rng):
    return rng.choice(rng.choice(VOCABULARY) + b" ")


# ---------------------------------------------------------------
# Streams
# ---------------------------------------------------------------

class Stream:
    """One raw DEFLATE stream and what it must inflate to.

    Each block method appends a block and the bytes it produces. A block
    may end in failing tokens (Raw symbols, or a last back-reference beyond
    the history): the bytes before them are expected, and the stream is
    expected to fail there with the code given to fail().
    """

    def __init__(self):
        self.writer = dw.BitWriter()
        self.output = bytearray()
        self.error = 0

    def produce(self, tokens, failing):
        valid = len(tokens)
        if failing:
            raws = [index for index, token in enumerate(tokens) if isinstance(token, Raw)]
            valid = raws[0] if raws else len(tokens) - 1
        self.output += dw.apply_tokens(tokens[:valid], self.output[-32768:])

    def stored(self, data, final=False, failing=False, **overrides):
        dw.write_stored(self.writer, data, final, **overrides)
        if not failing:
            self.output += data
        return self

    def fixed(self, tokens, final=False, failing=False):
        dw.write_fixed(self.writer, tokens, final, end=not failing)
        self.produce(tokens, failing)
        return self

    def dynamic(self, tokens, final=False, failing=False, **options):
        dw.write_dynamic(self.writer, tokens, final, end=not failing, **options)
        self.produce(tokens, failing)
        return self

    def fail(self, code):
        self.error = code
        return self

    def finish(self, trailer=b"", padding=0):
        """Stream bytes, checked against the model and, when valid, zlib."""
        data = self.writer.finish(padding) + trailer
        result = dse_model.inflate(data)
        if self.error:
            if result.error != self.error or result.output != bytes(self.output):
                raise AssertionError(f"model gives error {result.error} after {len(result.output)} bytes, "
                                     f"expected error {self.error} after {len(self.output)}")
            try:
                zlib.decompressobj(-15).decompress(data)
            except zlib.error:
                pass
            else:
                if self.error != dse_model.BAD_HEADER:
                    raise AssertionError(f"zlib accepts a stream with error {self.error}")
        else:
            if result.error or not result.ended or result.output != bytes(self.output):
                raise AssertionError(f"model gives error {result.error}, ended {result.ended}")
            decompressor = zlib.decompressobj(-15)
            if decompressor.decompress(data) != bytes(self.output) or not decompressor.eof:
                raise AssertionError("zlib does not inflate the stream to its data")
        return data

    @property
    def spans(self):
        return self.writer.spans


def checked_zlib(data, level, strategy=zlib.Z_DEFAULT_STRATEGY, flushes=()):
    """Raw DEFLATE from zlib, with flushes at given offsets, checked with the model."""
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, 8, strategy)
    output = bytearray()
    start = 0
    for offset, mode in flushes:
        output += compressor.compress(data[start:offset]) + compressor.flush(mode)
        start = offset
    output += compressor.compress(data[start:]) + compressor.flush()
    result = dse_model.inflate(bytes(output))
    if result.error or not result.ended or result.output != data:
        raise AssertionError("the model does not inflate zlib's stream")
    return bytes(output)


# ---------------------------------------------------------------
# Packets
# ---------------------------------------------------------------

def split_random(rng, data, low, high):
    pieces = []
    start = 0
    while start < len(data):
        size = rng.randint(low, high)
        pieces.append(data[start:start + size])
        start += size
    return pieces


def split_at(data, points):
    points = sorted(set(p for p in points if 0 < p < len(data)))
    edges = [0] + points + [len(data)]
    return [data[a:b] for a, b in zip(edges, edges[1:])]


def as_packets(flow, pieces, start=True):
    return [Packet(flow, start and index == 0, bytes(piece)) for index, piece in enumerate(pieces)]


def interleave(rng, queues):
    """Random merge of per-flow packet lists, keeping each list in order."""
    queues = [list(queue) for queue in queues if queue]
    merged = []
    while queues:
        queue = rng.choice(queues)
        merged.append(queue.pop(0))
        if not queue:
            queues.remove(queue)
    return merged


def round_robin(queues):
    queues = [list(queue) for queue in queues]
    merged = []
    while any(queues):
        for queue in queues:
            if queue:
                merged.append(queue.pop(0))
    return merged


def inside_splits(rng, spans, per_label):
    """Byte positions that fall strictly inside elements, a few of each kind."""
    by_label = {}
    for start, end, label in spans:
        inner = [byte for byte in range(start // 8 + 1, (end + 7) // 8) if start < 8 * byte < end]
        if inner:
            by_label.setdefault(label, []).append(rng.choice(inner))
    points = []
    for label in sorted(by_label):
        choices = by_label[label]
        points += rng.sample(choices, min(per_label, len(choices)))
    return points, sorted(by_label)


# ---------------------------------------------------------------
# Rule images
# ---------------------------------------------------------------

def scan_image():
    return rule_images.pattern_image(rule_images.SCAN_PATTERNS)


def marker_image(flow_count):
    """Reports id 0x10+f for the start marker of flow slot f and 0x20+f for its end marker."""
    patterns = []
    for slot in range(flow_count):
        patterns.append((bytes([MARKER_START, MARKER_FLOW + slot]), 0x10 + slot))
        patterns.append((bytes([MARKER_END, MARKER_FLOW + slot]), 0x20 + slot))
    return rule_images.pattern_image(patterns)


def markers(slot):
    return bytes([MARKER_START, MARKER_FLOW + slot]), bytes([MARKER_END, MARKER_FLOW + slot])


# ---------------------------------------------------------------
# Cases: block types
# ---------------------------------------------------------------

def case_stored_blocks(rng):
    streams = []

    stream = Stream()
    for size in [0, 1, 31, 32, 33, 1000, 4000]:
        stream.stored(text(rng, size))
    streams.append((0, stream.stored(text(rng, 7), final=True).finish()))

    streams.append((1, Stream().stored(b"", final=True).finish()))

    stream = Stream()
    for index in range(6):
        tokens = dw.find_matches(text(rng, rng.randrange(5, 300)), stream.output)
        stream.fixed(tokens)
        stream.stored(binary(rng, rng.randrange(0, 700)), final=index == 5)
    streams.append((2, stream.finish()))

    stream = Stream()
    stream.dynamic(dw.find_matches(text(rng, 900)))
    stream.stored(binary(rng, 5000), final=True)
    streams.append((2047, stream.finish()))

    queues = [as_packets(flow, split_random(rng, data, 1, 600)) for flow, data in streams]
    return "stored blocks of 0 to 5,000 bytes, also after bit-aligned blocks", \
        [scan_image()], interleave(rng, queues), []


def case_fixed_literals(rng):
    streams = []
    every_byte = list(range(256)) + list(range(255, -1, -1))

    stream = Stream()
    stream.fixed(every_byte).fixed([]).fixed(list(text(rng, 3000)), final=True)
    streams.append((3, stream.finish()))

    streams.append((4, Stream().fixed([], final=True).finish()))

    stream = Stream()
    for index in range(8):
        stream.fixed([rng.randrange(256) for _ in range(rng.randrange(1, 400))], final=index == 7)
    streams.append((2046, stream.finish()))

    queues = [as_packets(flow, split_random(rng, data, 1, 300)) for flow, data in streams]
    return "fixed-Huffman literals of every byte value and empty blocks", \
        [scan_image()], interleave(rng, queues), []


def all_lengths():
    """The smallest and largest length of every length code."""
    lengths = []
    for index, base in enumerate(dse_model.LENGTH_BASE):
        top = 258 if index == 28 else min(base + (1 << dse_model.LENGTH_EXTRA[index]) - 1, 257)
        lengths += sorted({base, top})
    return lengths


def all_distances():
    distances = []
    for index, base in enumerate(dse_model.DISTANCE_BASE):
        distances += sorted({base, base + (1 << dse_model.DISTANCE_EXTRA[index]) - 1})
    return distances


def case_short_matches(rng):
    queues = []
    for flow, distances in [(10, range(1, 17)), (11, range(17, 33))]:
        stream = Stream()
        lead = text(rng, 40, pattern_rate=0.2)
        stream.fixed(list(lead))
        for distance in distances:
            lengths = all_lengths() if distance in (1, 2, 3, 4, 31, 32) else rng.sample(all_lengths(), 8)
            tokens = []
            for length in lengths:
                tokens += list(text(rng, rng.randrange(0, 4), pattern_rate=0.3))
                tokens.append((length, distance))
            stream.fixed(tokens)
        stream.fixed(list(b" end"), final=True)
        queues.append(as_packets(flow, split_random(rng, stream.finish(), 40, 1500)))
    return "back-references at distances 1 to 32 with lengths of every length code", \
        [scan_image()], interleave(rng, queues), []


def case_long_matches(rng):
    queues = []

    # Every distance code after a full window of history
    stream = Stream()
    for _ in range(9):
        stream.dynamic(dw.find_matches(text(rng, 3700), stream.output[-32768:]))
    stream.stored(binary(rng, 300))
    lengths = all_lengths()
    for block in range(4):
        tokens = []
        for distance in all_distances():
            tokens.append((lengths[rng.randrange(len(lengths))], distance))
            tokens += list(text(rng, rng.randrange(0, 3)))
        if block % 2:
            stream.dynamic(tokens)
        else:
            stream.fixed(tokens)
    tokens, _ = token_program(rng, 6000, text_literal, 0.5, lambda r: r.randint(3, 258),
                              lambda r, n: r.randint(1, min(n, 32768)), history=stream.output[-32768:])
    stream.dynamic(tokens, final=True)
    queues.append(as_packets(20, split_random(rng, stream.finish(), 200, 1500)))

    # Distances equal to the whole history
    stream = Stream()
    stream.fixed(list(b"abc"))
    tokens = []
    size = 3
    for length in [3, 4, 10, 100, 258, 5]:
        tokens.append((length, size))
        size += length
    stream.fixed(tokens, final=True)
    queues.append(as_packets(21, split_random(rng, stream.finish(), 1, 8)))
    return "back-references up to 32,768 and every distance code", \
        [scan_image()], interleave(rng, queues), []


# ---------------------------------------------------------------
# Cases: dynamic headers
# ---------------------------------------------------------------

def require_crossing(header, symbols):
    """Check that a repeat of one of `symbols` runs from literal into distance lengths."""
    boundary = header.hlit + 257
    covered = 0
    for symbol, extra in header.sequence:
        run = run_of(symbol, extra)
        if symbol in symbols and covered < boundary < covered + run:
            return
        covered += run
    raise AssertionError(f"no repeat {sorted(symbols)} across the literal/distance boundary")


def chain_lengths(count):
    """Complete code of `count` symbols with lengths 1, 2, ... count-1, count-1."""
    return list(range(1, count)) + [count - 1]


def case_dynamic_blocks(rng):
    streams = []

    # Fitted headers with and without repeat codes
    stream = Stream()
    for index in range(4):
        tokens = dw.find_matches(text(rng, rng.randrange(200, 3000)), stream.output[-32768:])
        stream.dynamic(tokens, repeats=index % 2 == 0)
    stream.dynamic(dw.find_matches(binary(rng, 2000)), final=True)
    streams.append((30, stream))

    # No distance codes, and a single distance code of length 1
    stream = Stream()
    stream.dynamic(list(text(rng, 500)))
    stream.dynamic(list(b"abcd") + [(5, 2), 120, (7, 2), (3, 2)])
    stream.dynamic([], final=True)
    streams.append((31, stream))

    # Literal/length and distance codes 15 bits deep
    literal_lengths = [0] * 286
    for index, symbol in enumerate(list(b"etaoinshrdlucm")):
        literal_lengths[symbol] = index + 1
    literal_lengths[256] = 15
    literal_lengths[257] = 15
    distance_lengths = chain_lengths(16)
    tokens = []
    output_size = 0
    while output_size < 2500:
        if output_size > 300 and rng.random() < 0.2:
            symbol = rng.randrange(16)
            extra = dse_model.DISTANCE_EXTRA[symbol]
            tokens.append((3, dse_model.DISTANCE_BASE[symbol] + rng.randrange(1 << extra)))
            output_size += 3
        else:
            tokens.append(b"etaoinshrdlucm"[min(int(rng.expovariate(0.5)), 13)])
            output_size += 1
    tokens.append((3, 256))
    stream = Stream()
    stream.dynamic(tokens, literal_lengths=literal_lengths, distance_lengths=distance_lengths, final=True)
    streams.append((32, stream))

    # Every literal/length and distance symbol coded, HLIT 286 and HDIST 30
    literal_lengths = dw.huffman_lengths([61 if 97 <= symbol <= 122 else 1 for symbol in range(286)], 15)
    distance_lengths = dw.huffman_lengths([1] * 30, 15)
    tokens, _ = token_program(rng, 3000, text_literal, 0.3, lambda r: r.randint(3, 40),
                              lambda r, n: r.randint(1, n))
    stream = Stream()
    stream.dynamic(tokens, literal_lengths=literal_lengths, distance_lengths=distance_lengths, final=True)
    streams.append((33, stream))

    # Code-length code 7 bits deep, codes of many lengths
    literal_lengths = dw.huffman_lengths([int(100 * rng.paretovariate(0.3)) for _ in range(286)], 15)
    distance_lengths = dw.huffman_lengths([int(100 * rng.paretovariate(0.8)) for _ in range(30)], 15)
    plan = dw.plan_header(literal_lengths, distance_lengths)
    used = sorted({symbol for symbol, _ in plan.sequence})
    skewed = [0] * 19
    for rank, symbol in enumerate(used):
        skewed[symbol] = 1 << (2 * (len(used) - rank))
    code_lengths = dw.huffman_lengths(skewed, 7)
    if max(code_lengths) != 7 or max(literal_lengths) != 15:
        raise AssertionError("the deep-code block does not reach the maximum code lengths")
    header = dw.plan_header(literal_lengths, distance_lengths, code_lengths=code_lengths)
    tokens, _ = token_program(rng, 2000, text_literal, 0.3, lambda r: r.randint(3, 258),
                              lambda r, n: r.randint(1, n))
    stream = Stream()
    stream.dynamic(tokens, literal_lengths=literal_lengths, distance_lengths=distance_lengths, header=header)

    # Repeat code 16 across the literal/distance boundary
    literal_lengths = [9] * 256 + [5] * 2 + [6] * 28
    distance_lengths = [6] * 16 + [5] * 4 + [4] * 10
    require_crossing(dw.plan_header(literal_lengths, distance_lengths), {16})
    tokens, _ = token_program(rng, 2000, text_literal, 0.3, lambda r: r.randint(3, 258),
                              lambda r, n: r.randint(1, n), history=stream.output)
    stream.dynamic(tokens, literal_lengths=literal_lengths, distance_lengths=distance_lengths)

    # Zero runs of 138 and across the boundary
    literal_lengths = [0] * 286
    for symbol in range(200, 255):
        literal_lengths[symbol] = 6
    for symbol in list(range(10)) + list(range(255, 263)):
        literal_lengths[symbol] = 7
    distance_lengths = [0] * 10 + [4] * 16 + [0] * 4
    header = dw.plan_header(literal_lengths, distance_lengths)
    require_crossing(header, {17, 18})
    if (18, 127) not in header.sequence:
        raise AssertionError("no run of 138 zeros")
    alphabet = list(range(10)) + list(range(200, 256))
    tokens, _ = token_program(rng, 1500, lambda r: r.choice(alphabet), 0.3, lambda r: r.randint(3, 8),
                              lambda r, n: r.randint(33, min(n, 1024)), history=stream.output)
    stream.dynamic(tokens, literal_lengths=literal_lengths, distance_lengths=distance_lengths, final=True)
    streams.append((34, stream))

    queues = [as_packets(flow, split_random(rng, stream.finish(), 30, 900)) for flow, stream in streams]
    return "dynamic headers: deep codes, full alphabets, repeats, single and no distance codes", \
        [scan_image()], interleave(rng, queues), []


def random_block(rng, stream, final):
    """One stored, fixed or dynamic block of text or binary data."""
    size = rng.choice([rng.randrange(1, 100), rng.randrange(100, 3000)])
    data = text(rng, size) if rng.random() < 0.7 else binary(rng, size)
    kind = rng.randrange(3)
    if kind == 0:
        stream.stored(data, final)
    elif kind == 1:
        stream.fixed(dw.find_matches(data, stream.output[-32768:]), final)
    else:
        stream.dynamic(dw.find_matches(data, stream.output[-32768:]), final, repeats=rng.random() < 0.8)


def case_mixed_blocks(rng):
    queues = []
    for flow in [40, 41, 300, 301, 777, 1024, 1500, 2000]:
        stream = Stream()
        count = rng.randrange(6, 12)
        for index in range(count):
            random_block(rng, stream, index == count - 1)
        sizes = (1, 1500) if rng.random() < 0.5 else (200, 1500)
        queues.append(as_packets(flow, split_random(rng, stream.finish(), *sizes)))
    return "stored, fixed and dynamic blocks mixed in eight interleaved flows", \
        [scan_image()], interleave(rng, queues), []


SPLIT_LABELS = {"block header", "stored length", "header fields", "code length",
                "literal", "length", "distance", "end of block"}


def case_odd_splits(rng):
    queues = []
    covered = set()
    for flow in [50, 51, 52, 53]:
        stream = Stream()
        for index in range(8):
            random_block(rng, stream, index == 7)
        data = stream.finish()
        points, labels = inside_splits(rng, stream.spans, 4)
        covered.update(labels)
        points += [rng.randrange(1, len(data)) for _ in range(len(data) // 200)]
        queues.append(as_packets(flow, split_at(data, points)))
    if SPLIT_LABELS - covered:
        raise AssertionError(f"no split inside {sorted(SPLIT_LABELS - covered)}")
    return "packets split inside headers, codes, extra bits and stored lengths", \
        [scan_image()], interleave(rng, queues), []


def case_zlib_streams(rng):
    settings = [
        (0, zlib.Z_DEFAULT_STRATEGY), (1, zlib.Z_DEFAULT_STRATEGY), (6, zlib.Z_DEFAULT_STRATEGY),
        (9, zlib.Z_DEFAULT_STRATEGY), (6, zlib.Z_FILTERED), (6, zlib.Z_HUFFMAN_ONLY),
        (6, zlib.Z_RLE), (6, zlib.Z_FIXED), (9, zlib.Z_DEFAULT_STRATEGY), (1, zlib.Z_FIXED),
    ]
    queues = []
    for index, (level, strategy) in enumerate(settings):
        size = rng.randrange(2000, 9000)
        data = text(rng, size) if index % 3 else binary(rng, size)
        flushes = []
        if index >= 8:
            flushes = [(size // 3, zlib.Z_SYNC_FLUSH), (size // 2, zlib.Z_FULL_FLUSH),
                       (2 * size // 3, zlib.Z_SYNC_FLUSH)]
        stream = checked_zlib(data, level, strategy, flushes)
        queues.append(as_packets(60 + index, split_random(rng, stream, 50, 1500)))
    return "streams made by zlib at several levels, strategies and flushes", \
        [scan_image()], interleave(rng, queues), []


def case_stream_end(rng):
    streams = []
    streams.append((70, Stream().fixed([], final=True).finish()))
    streams.append((71, Stream().stored(b"", final=True).finish()))
    streams.append((72, Stream().dynamic([], final=True).finish()))

    # Trailing bytes and set padding bits after the final block
    stream = Stream().fixed(list(b"GET /index.html"), final=True)
    streams.append((73, stream.finish(trailer=bytes(rng.randrange(256) for _ in range(31)), padding=0xFF)))

    # Blocks after the final block are ignored
    stream = Stream().fixed(list(b"passwd"), final=True)
    tail = Stream().fixed(list(b"attack"), final=True)
    streams.append((74, stream.finish() + tail.finish()))
    queues = [as_packets(flow, split_random(rng, data, 1, 60)) for flow, data in streams]

    # Final block ending in a one-byte packet
    data = Stream().dynamic(dw.find_matches(text(rng, 400)), final=True).finish()
    queues.append(as_packets(75, [data[:-1], data[-1:]]))
    return "empty streams, padding and trailing bytes after the final block", \
        [scan_image()], interleave(rng, queues), []


# ---------------------------------------------------------------
# Cases: several flows
# ---------------------------------------------------------------

def small_stream(rng):
    stream = Stream()
    count = rng.randrange(1, 4)
    for index in range(count):
        random_block(rng, stream, index == count - 1)
    return stream.finish()


def case_multi_flow(rng):
    """Several streams a flow, one after another, some abandoned."""
    flows = [0, 1, 2, 5, 63, 64, 255, 256, 511, 512, 1023, 1024, 1025, 1535, 2045, 2046, 2047] + \
        rng.sample(range(3, 2045), 7)
    queues = []
    for flow in flows:
        packets = []
        for _ in range(rng.randrange(1, 4)):
            pieces = split_random(rng, small_stream(rng), 20, 700)
            if len(pieces) > 1 and rng.random() < 0.3:
                pieces = pieces[:rng.randrange(1, len(pieces))]
            packets += as_packets(flow, pieces)
        queues.append(packets)
    return "24 flows over the whole flow range, several streams each, some abandoned", \
        [scan_image()], interleave(rng, queues), []


def case_restart(rng):
    packets = []

    # Open stream abandoned in a block body; its matches so far are reported
    first = Stream().fixed(list(b"GET /a passwd ") + list(text(rng, 2000)), final=True).finish()
    second = Stream().fixed(list(b"ck attack"), final=True).finish()
    packets += as_packets(200, [first[:len(first) // 2]])
    packets += as_packets(200, [second])

    # Automaton state is not carried into the new stream
    partial = Stream().fixed(list(b"xx atta") + list(text(rng, 100)), final=True)
    data = partial.finish()
    seventh = [end for _, end, label in partial.spans if label == "literal"][6]
    cut = (seventh + 7) // 8
    packets += as_packets(201, [data[:cut]])
    packets += as_packets(201, [Stream().fixed(list(b"ck ck"), final=True).finish()])

    # Abandoned inside a dynamic header, after an end and after an error
    stream = Stream().dynamic(dw.find_matches(text(rng, 1500)), final=True)
    data = stream.finish()
    header_end = next(end for _, end, label in stream.spans if label == "code length")
    packets += as_packets(202, [data[:header_end // 8]])
    packets += as_packets(202, [data[:40], data[40:]])
    packets += as_packets(202, [Stream().stored(b"attack", final=True).finish()])
    failing = Stream().fixed(list(b"abc")).fail(dse_model.RESERVED_BLOCK)
    dw.write_block_start(failing.writer, True, 3)
    packets += as_packets(202, [failing.finish()])
    packets += as_packets(202, [Stream().fixed(list(b"passwd"), final=True).finish()])

    # Many short streams in a row on one flow
    for _ in range(20):
        packets += as_packets(203, split_random(rng, small_stream(rng), 100, 1500))
    return "stream start on open, ended and failed streams; automaton state reset", \
        [scan_image()], packets, []


def case_rule_reload(rng):
    second = rule_images.pattern_image([(b"attack", 9), (b"secret", 10), (b"\x90\x90", 11), (b"GET /", 12)])
    third = rule_images.random_image(random.Random(7), 1 / 20)
    queues = []
    for flow in [210, 211, 212]:
        stream = Stream()
        for index in range(6):
            data = text(rng, 1200, pattern_rate=0.05) + b"secret atta"
            stream.fixed(dw.find_matches(data, stream.output[-32768:]), final=index == 5)
        queues.append(as_packets(flow, split_random(rng, stream.finish(), 200, 500)))
    packets = round_robin(queues)
    reloads = [len(packets) // 3, 2 * len(packets) // 3]
    return "two rule loads between packets of open streams", \
        [scan_image(), second, third], packets, reloads


def case_random_automaton(rng):
    image = rule_images.random_image(random.Random(11), 1 / 16)
    queues = []
    entries = set()
    for flow in [220, 221, 222, 223]:
        stream = Stream()
        for index in range(4):
            size = rng.randrange(1000, 2500)
            data = binary(rng, size) if index % 2 else text(rng, size)
            stream.dynamic(dw.find_matches(data, stream.output[-32768:]), final=index == 3)
        queues.append(as_packets(flow, split_random(rng, stream.finish(), 100, 1500)))

        # Transition entries taken
        state = 0
        for byte in stream.output:
            entries.add((state, image.classes[byte]))
            state = image.step(state, byte)[0]
    states = {state for state, _ in entries}
    if len(states) < 256 or len(entries) < 3000:
        raise AssertionError(f"{len(states)} states and {len(entries)} entries taken")
    return "random automaton over all 256 states and 16 classes", [image], interleave(rng, queues), []


# ---------------------------------------------------------------
# Cases: errors
# ---------------------------------------------------------------

def prefix(rng, size):
    """A valid non-final block, so the failure comes after some output."""
    stream = Stream()
    if size:
        stream.fixed(dw.find_matches(text(rng, size)))
    return stream


def bad_header(stream, literal_lengths, distance_lengths, change):
    """Write a dynamic block header made malformed by `change` and expect code 3."""
    header = change(dw.plan_header(literal_lengths, distance_lengths))
    dw.write_block_start(stream.writer, True, 2)
    dw.write_header(stream.writer, header)
    return stream.fail(dse_model.BAD_HEADER)


def case_errors_header(rng):
    cases = []
    good_literal, good_distance = dw.dynamic_codes(dw.find_matches(text(rng, 2000)))

    # Code 1
    stream = prefix(rng, 0).fail(dse_model.RESERVED_BLOCK)
    dw.write_block_start(stream.writer, False, 3)
    cases.append(stream)
    stream = prefix(rng, 300).fail(dse_model.RESERVED_BLOCK)
    dw.write_block_start(stream.writer, True, 3)
    cases.append(stream)

    # Code 2
    stream = prefix(rng, 100).stored(b"xyz", failing=True, length=3, complement=3 ^ 0xFEFF)
    cases.append(stream.fail(dse_model.STORED_LENGTH))
    stream = prefix(rng, 0).stored(b"", failing=True, length=0, complement=0)
    cases.append(stream.fail(dse_model.STORED_LENGTH))

    # Code 3: field ranges
    for field, value in [("hlit", 30), ("hlit", 31), ("hdist", 30), ("hdist", 31)]:
        cases.append(bad_header(prefix(rng, 200), good_literal, good_distance,
                                lambda h, f=field, v=value: h._replace(**{f: v})))

    # Code 3: repeats
    def repeat_first(header):
        return dw.header_from_sequence(header.hlit + 257, header.hdist + 1, [(16, 1)] + header.sequence)

    def repeat_past(symbol, extra):
        """Leave two lengths to go, then repeat at least three."""
        def change(header):
            sequence = list(header.sequence)
            total = header.hlit + header.hdist + 258
            while sum(run_of(s, e) for s, e in sequence) > total - 2:
                sequence.pop()
            while sum(run_of(s, e) for s, e in sequence) < total - 2:
                sequence.append((0, 0))
            sequence.append((symbol, extra))
            return dw.header_from_sequence(header.hlit + 257, header.hdist + 1, sequence)
        return change

    cases.append(bad_header(prefix(rng, 0), good_literal, good_distance, repeat_first))
    for symbol, extra in [(16, 3), (17, 7), (18, 127)]:
        cases.append(bad_header(prefix(rng, 150), good_literal, good_distance, repeat_past(symbol, extra)))

    # Code 3: code-length code
    def code_lengths(change):
        def apply(header):
            lengths = list(header.code_lengths)
            change(lengths)
            return header._replace(code_lengths=lengths, hclen=15)
        return apply

    def shorten(lengths):
        longest = max(range(len(lengths)), key=lambda s: lengths[s])
        lengths[longest] -= 1

    def lengthen(lengths):
        shortest = min((s for s in range(len(lengths)) if lengths[s]), key=lambda s: lengths[s])
        lengths[shortest] += 1

    def clear(lengths):
        lengths[:] = [0] * len(lengths)

    for change in [shorten, lengthen, clear]:
        cases.append(bad_header(prefix(rng, 80), good_literal, good_distance, code_lengths(change)))

    # Code 3: literal/length and distance codes
    def changed(lengths, change):
        lengths = list(lengths)
        change(lengths)
        return lengths

    no_end = [0] * 257
    no_end[ord("a")] = 1
    no_end[ord("b")] = 1
    for literal, distance in [
        (changed(good_literal, shorten), good_distance),
        (changed(good_literal, lengthen), good_distance),
        (good_literal, changed(good_distance, shorten)),
        (good_literal, changed(good_distance, lengthen)),
        (good_literal, [1, 2]),
        (good_literal, [0, 0, 2]),
        (good_literal, [1, 1, 1]),
        (no_end, good_distance),
    ]:
        cases.append(bad_header(prefix(rng, 120), literal, distance, lambda header: header))

    return error_case(rng, cases, 100, "reserved block type, stored length and dynamic header errors")


def run_of(symbol, extra):
    return {16: 3, 17: 3, 18: 11}.get(symbol, 1) + (extra if symbol >= 16 else 0)


def case_errors_data(rng):
    cases = []

    # Code 4: fixed-code symbols that do not exist
    for symbol in [286, 287]:
        cases.append(prefix(rng, 90).fixed(list(b"ab") + [Raw("literal", symbol)], failing=True)
                     .fail(dse_model.INVALID_SYMBOL))
    for symbol in [30, 31]:
        cases.append(prefix(rng, 90).fixed(list(b"ab") + [(3, 1), Raw("literal", 257), Raw("distance", symbol)],
                                           failing=True).fail(dse_model.INVALID_SYMBOL))
    cases.append(prefix(rng, 90).fixed([Raw("literal", 266), dw.raw_bits(1, 1), Raw("distance", 31)],
                                       failing=True).fail(dse_model.INVALID_SYMBOL))

    # Code 4: unused pattern of the single distance code
    tokens = list(b"abcdef") + [(3, 2), ord("x"), (4, 2)]
    cases.append(prefix(rng, 50).dynamic(tokens + [Raw("literal", 257), dw.raw_bits(1, 1)], failing=True)
                 .fail(dse_model.INVALID_SYMBOL))

    # Code 4: distance code in a block without distance codes
    tokens = list(b"hello world")
    literal, _ = dw.dynamic_codes(tokens + [(3, 1), (11, 1)])
    for raw in [Raw("literal", 257), Raw("literal", 265, 1, 1)]:
        cases.append(prefix(rng, 60).dynamic(tokens + [raw], failing=True, literal_lengths=literal,
                                             distance_lengths=[0]).fail(dse_model.INVALID_SYMBOL))

    # Code 5: distances beyond the history
    cases.append(prefix(rng, 0).fixed([(3, 1)], failing=True).fail(dse_model.DISTANCE_TOO_FAR))
    stream = prefix(rng, 0).fixed(list(b"attack"))
    cases.append(stream.fixed(list(b"ab") + [(3, 8), (5, 12)], failing=True).fail(dse_model.DISTANCE_TOO_FAR))
    stream = prefix(rng, 3000)
    stream.dynamic(dw.find_matches(text(rng, 2000), stream.output))
    history = len(stream.output)
    tokens = [(10, history - 5), (4, history + 10), (258, history + 15)]
    cases.append(stream.dynamic(tokens, failing=True).fail(dse_model.DISTANCE_TOO_FAR))
    stream = prefix(rng, 0).stored(text(rng, 20000))
    cases.append(stream.fixed([(258, 20000), (3, 20259)], failing=True).fail(dse_model.DISTANCE_TOO_FAR))

    return error_case(rng, cases, 130, "invalid symbols and distances beyond the history")


def error_case(rng, streams, first_flow, description):
    """One flow a failing stream, with trailing bytes after the failure.

    Packets are split only ahead of the failing block, so the failure is
    found in the last packet of its flow and draws no code 6 report.
    """
    queues = []
    for index, stream in enumerate(streams):
        data = stream.finish(trailer=bytes(rng.randrange(256) for _ in range(rng.randrange(0, 40))))
        failing_block = max(start for start, _, label in stream.spans if label == "block header") // 8
        points = list(range(MAX_PACKET, failing_block, MAX_PACKET))
        points += [rng.randrange(1, failing_block + 1) for _ in range(index % 3)] if failing_block else []
        queues.append(as_packets(first_flow + index, split_at(data, points)))
    return description, [scan_image()], interleave(rng, queues), []


def case_errors_after_end(rng):
    packets = []
    junk = bytes(range(40, 80))

    # After an end, two packets
    data = Stream().fixed(list(b"GET /x"), final=True).finish()
    packets += as_packets(160, [data]) + as_packets(160, [junk, junk[:5]], start=False)

    # After an error
    failing = prefix(rng, 200).fail(dse_model.RESERVED_BLOCK)
    dw.write_block_start(failing.writer, True, 3)
    packets += as_packets(161, [failing.finish(trailer=junk)]) + as_packets(161, [junk], start=False)

    # Never started, then started, then after its end
    packets += as_packets(162, [junk], start=False)
    packets += as_packets(162, [Stream().stored(b"passwd", final=True).finish()])
    packets += as_packets(162, [b"\x00"], start=False)

    # The deciding bit in the last byte of the packet, then one more packet
    stream = Stream().fixed(list(b"attack"), final=True)
    packets += as_packets(163, [stream.finish()]) + as_packets(163, [junk], start=False)
    stream = prefix(rng, 100)
    dw.write_block_start(stream.writer, True, 2)
    stream.writer.write(30, 5)
    packets += as_packets(164, [stream.fail(dse_model.BAD_HEADER).finish()]) + as_packets(164, [junk], start=False)
    stream = prefix(rng, 100).fixed([(3, 200)], failing=True).fail(dse_model.DISTANCE_TOO_FAR)
    packets += as_packets(165, [stream.finish()]) + as_packets(165, [junk], start=False)

    # Trailing bytes after the end, then one more packet
    data = Stream().fixed(list(b"abc"), final=True).finish(trailer=junk)
    packets += as_packets(166, [data]) + as_packets(166, [junk], start=False)
    return "packets without stream start after an end, after an error and before any start", \
        [scan_image()], packets, []


# ---------------------------------------------------------------
# Cases: throughput
# ---------------------------------------------------------------

def marked_text(rng, size, slot, start_at, end_at):
    start, end = markers(slot)
    data = bytearray(text(rng, size))
    data[start_at:start_at + 2] = start
    data[end_at:end_at + 2] = end
    return bytes(data)


def case_throughput(rng):
    queues = []
    for slot, flow in enumerate([100, 101, 102, 103]):
        data = marked_text(rng, 12000, slot, 1000, 11000)
        stream = Stream()
        for first in range(0, len(data), 4000):
            piece = data[first:first + 4000]
            stream.fixed(dw.find_matches(piece, stream.output[-32768:]), final=first + 4000 >= len(data))
        queues.append(as_packets(flow, split_random(rng, stream.finish(), 1500, 1500)))
    return "four 12,000-byte fixed-Huffman streams in 1,500-byte packets, round-robin; " \
        "markers at offsets 1,000 and 11,000", [marker_image(4)], round_robin(queues), []


def case_len3_matches(rng):
    queues = []
    for slot, flow in enumerate([104, 105, 106, 107]):
        start, end = markers(slot)
        lead = text(rng, 1000, pattern_rate=0)
        tokens = list(lead) + list(start)
        history = lead + start
        body, data = token_program(rng, 6000, text_literal, 1.0, lambda r: 3,
                                   lambda r, n: r.randint(33, min(n - 2, 4096)),
                                   avoid=bytes([MARKER_START, MARKER_FLOW + slot]), history=history)
        tokens += body + list(end) + list(b" done")
        stream = Stream()
        for first in range(0, len(tokens), 3000):
            stream.fixed(tokens[first:first + 3000], final=first + 3000 >= len(tokens))
        queues.append(as_packets(flow, split_random(rng, stream.finish(), 1500, 1500)))
    return "back-to-back length-3 matches at distances 33 to 4,096 in four flows; " \
        "markers before and after them", [marker_image(4)], round_robin(queues), []


def case_dynamic_per_packet(rng):
    queues = []
    for slot, flow in enumerate([108, 109, 110, 111]):
        data = marked_text(rng, 12000, slot, 1000, 11000)
        stream = Stream()
        starts = []
        for first in range(0, len(data), 2400):
            starts.append(stream.writer.position // 8)
            piece = data[first:first + 2400]
            stream.dynamic(dw.find_matches(piece, stream.output[-32768:]), final=first + 2400 >= len(data))
        queues.append(as_packets(flow, split_at(stream.finish(), starts)))
    return "one dynamic block a packet in four flows; markers at offsets 1,000 and 11,000", \
        [marker_image(4)], round_robin(queues), []


def case_peak(rng):
    def packets_of(flow, size):
        stream = Stream()
        for index in range(4):
            data = text(rng, size // 4, pattern_rate=0.02)
            kind = index % 2
            if kind:
                stream.dynamic(dw.find_matches(data, stream.output[-32768:]), final=index == 3)
            else:
                stream.fixed(dw.find_matches(data, stream.output[-32768:]), final=index == 3)
        return as_packets(flow, split_random(rng, stream.finish(), 1500, 1500))

    old = [packets_of(flow, 8000) for flow in [120, 121, 122, 123]]
    new = [packets_of(flow, 8000) for flow in [124, 125, 126, 127, 128]]
    packets = round_robin([queue[:1] for queue in old])
    packets += round_robin(new)
    packets += round_robin([queue[1:] for queue in old])
    return "four open flows, then five flows that start new streams, then the first four again", \
        [scan_image()], packets, []


# ---------------------------------------------------------------
# Writing
# ---------------------------------------------------------------

CASES = [
    ("stored_blocks",      case_stored_blocks,      101),
    ("fixed_literals",     case_fixed_literals,     102),
    ("short_matches",      case_short_matches,      103),
    ("long_matches",       case_long_matches,       104),
    ("dynamic_blocks",     case_dynamic_blocks,     105),
    ("mixed_blocks",       case_mixed_blocks,       106),
    ("odd_splits",         case_odd_splits,         107),
    ("zlib_streams",       case_zlib_streams,       108),
    ("stream_end",         case_stream_end,         109),
    ("multi_flow",         case_multi_flow,         110),
    ("restart",            case_restart,            111),
    ("rule_reload",        case_rule_reload,        112),
    ("random_automaton",   case_random_automaton,   113),
    ("errors_header",      case_errors_header,      114),
    ("errors_data",        case_errors_data,        115),
    ("errors_after_end",   case_errors_after_end,   116),
    ("throughput",         case_throughput,         117),
    ("len3_matches",       case_len3_matches,       118),
    ("dynamic_per_packet", case_dynamic_per_packet, 119),
    ("peak",               case_peak,               120),
]


def build(name, function, seed):
    description, images, packets, reloads = function(random.Random(seed))
    longest = max(len(packet.data) for packet in packets)
    if longest > MAX_PACKET:
        raise AssertionError(f"{name}: a packet of {longest} bytes")
    beats = [image.beats for image in images]
    reports = dse_model.run_case(beats, packets, reloads)
    return description, dse_case.Case(name, beats, packets, reloads, [r.word for r in reports])


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=HERE, help="directory that receives one folder a case")
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()
    names = [name for name, _, _ in CASES]
    unknown = set(arguments.only or []) - set(names)
    if unknown:
        parser.error(f"unknown cases: {' '.join(sorted(unknown))}")

    print(f"{'case':20} {'flows':>5} {'packets':>7} {'beats':>6} {'reports':>7} {'inflated':>9}")
    for name, function, seed in CASES:
        if arguments.only and name not in arguments.only:
            continue
        description, case = build(name, function, seed)
        case.write(os.path.join(arguments.out, name), GENERATOR, description)
        flows = len({packet.flow for packet in case.packets})
        inflated = sum(dse_model.Report.from_word(w).offset for w in case.reports
                       if w >> 61 == dse_model.STREAM_END)
        print(f"{name:20} {flows:5} {len(case.packets):7} {len(case.beats()):6} "
              f"{len(case.reports):7} {inflated:9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
