#!/usr/bin/env python3
# ---------------------------------------------------------------
# decoder_vectors.py  Stimulus and expected tokens for the decoder
# ---------------------------------------------------------------

import argparse
import heapq
import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import dse_model  # noqa: E402

# ---------------------------------------------------------------
# File layout read by tb_huffman_decoder.sv
# ---------------------------------------------------------------
# stimulus.hex, one command a line: {command[3:0], last, bytes[5:0], data[255:0]}
COMMAND_BEAT    = 0
COMMAND_START   = 1
COMMAND_SAVE    = 2
COMMAND_CHECK   = 3
COMMAND_FINISH  = 4
COMMAND_BIST    = 5
STIMULUS_DIGITS = 67

# tokens.hex, one token a line: {kind[1:0], length[8:0], distance[15:0]}
TOKEN_LITERAL = 0
TOKEN_MATCH   = 1
TOKEN_END     = 2
TOKEN_ERROR   = 3
TOKEN_DIGITS  = 7

# Flags of a START command, in its data field
FLAG_MEASURE  = 1

# ---------------------------------------------------------------
# Bit writer (RFC 1951, section 3.1.1)
# ---------------------------------------------------------------


class BitWriter:
    def __init__(self):
        self.bits = []

    def write(self, value, width):
        for index in range(width):
            self.bits.append(value >> index & 1)

    def code(self, code, length):
        for index in reversed(range(length)):
            self.bits.append(code >> index & 1)

    def align(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def data(self):
        bits = self.bits + [0] * (-len(self.bits) % 8)
        return bytes(sum(bits[8 * k + i] << i for i in range(8)) for k in range(len(bits) // 8))


def canonical_codes(lengths):
    counts = [0] * 16
    for length in lengths:
        if length:
            counts[length] += 1
    code = 0
    first = [0] * 16
    for length in range(1, 16):
        code = (code + counts[length - 1]) << 1
        first[length] = code
    codes = []
    for length in lengths:
        if length:
            codes.append(first[length])
            first[length] += 1
        else:
            codes.append(None)
    return codes


def balanced_lengths(count):
    """Code lengths of a complete code with `count` leaves, count >= 2."""
    depth = max(1, (count - 1).bit_length())
    short = (1 << depth) - count
    return [depth - 1] * short + [depth] * (count - short)


def huffman_lengths(frequencies, limit):
    """Length-limited Huffman code lengths by package-merge."""
    used = [symbol for symbol, weight in enumerate(frequencies) if weight]
    lengths = [0] * len(frequencies)
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths
    leaves = sorted((frequencies[symbol], [symbol]) for symbol in used)
    packages = list(leaves)
    for _ in range(limit - 1):
        merged = [(packages[i][0] + packages[i + 1][0], packages[i][1] + packages[i + 1][1])
                  for i in range(0, len(packages) - 1, 2)]
        packages = list(heapq.merge(leaves, merged, key=lambda item: item[0]))
    for _, symbols in packages[:2 * len(used) - 2]:
        for symbol in symbols:
            lengths[symbol] += 1
    return lengths


# ---------------------------------------------------------------
# Block writers
# ---------------------------------------------------------------

FIXED_LITERAL  = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DISTANCE = [5] * 32


def length_symbol(length):
    index = max(i for i, base in enumerate(dse_model.LENGTH_BASE) if base <= length)
    return 257 + index, length - dse_model.LENGTH_BASE[index], dse_model.LENGTH_EXTRA[index]


def distance_symbol(distance):
    index = max(i for i, base in enumerate(dse_model.DISTANCE_BASE) if base <= distance)
    return index, distance - dse_model.DISTANCE_BASE[index], dse_model.DISTANCE_EXTRA[index]


def write_symbols(writer, tokens, literal_lengths, distance_lengths, end=True):
    """Tokens: a byte, a (length, distance) pair, or ("raw", symbol) / ("rawdistance", symbol)."""
    literal_codes = canonical_codes(literal_lengths)
    distance_codes = canonical_codes(distance_lengths)
    for token in tokens:
        if isinstance(token, int):
            writer.code(literal_codes[token], literal_lengths[token])
        elif token[0] == "raw":
            writer.code(literal_codes[token[1]], literal_lengths[token[1]])
        elif token[0] == "rawdistance":
            writer.code(distance_codes[token[1]], distance_lengths[token[1]])
        elif token[0] == "bits":
            writer.write(token[1], token[2])
        else:
            length, distance = token
            symbol, value, width = length_symbol(length)
            writer.code(literal_codes[symbol], literal_lengths[symbol])
            writer.write(value, width)
            symbol, value, width = distance_symbol(distance)
            writer.code(distance_codes[symbol], distance_lengths[symbol])
            writer.write(value, width)
    if end:
        writer.code(literal_codes[256], literal_lengths[256])


def write_fixed(writer, tokens, final, end=True):
    writer.write(final, 1)
    writer.write(1, 2)
    write_symbols(writer, tokens, FIXED_LITERAL, FIXED_DISTANCE, end)


def write_stored(writer, data, final, complement=None):
    writer.write(final, 1)
    writer.write(0, 2)
    writer.align()
    writer.write(len(data), 16)
    writer.write((len(data) ^ 0xFFFF) if complement is None else complement, 16)
    for byte in data:
        writer.write(byte, 8)


def run_lengths(sequence):
    """Code-length symbols (symbol, extra value, extra width) for a length sequence."""
    out = []
    index = 0
    while index < len(sequence):
        value = sequence[index]
        run = 1
        while index + run < len(sequence) and sequence[index + run] == value:
            run += 1
        if value == 0 and run >= 11:
            take = min(run, 138)
            out.append((18, take - 11, 7))
        elif value == 0 and run >= 3:
            take = run
            out.append((17, take - 3, 3))
        elif value != 0 and run >= 4:
            take = 1 + min(run - 1, 6)
            out.append((value, 0, 0))
            out.append((16, take - 4, 2))
        else:
            take = 1
            out.append((value, 0, 0))
        index += take
    return out


def write_dynamic_header(writer, literal_lengths, distance_lengths, final, symbols=None,
                         literal_count=None, distance_count=None, cl_lengths=None, hclen=None):
    """Header of a dynamic block; `symbols` overrides the code-length symbol sequence."""
    if literal_count is None:
        literal_count = max(257, max(i for i, n in enumerate(literal_lengths) if n) + 1)
    if distance_count is None:
        used = [i for i, n in enumerate(distance_lengths) if n]
        distance_count = max(1, used[-1] + 1) if used else 1
    sequence = list(literal_lengths[:literal_count]) + [0] * (literal_count - len(literal_lengths))
    sequence += list(distance_lengths[:distance_count]) + [0] * (distance_count - len(distance_lengths))
    if symbols is None:
        symbols = run_lengths(sequence)
    if cl_lengths is None:
        used = sorted({symbol for symbol, _, _ in symbols} | {0, 1})
        cl_lengths = [0] * 19
        for symbol, length in zip(used, balanced_lengths(len(used))):
            cl_lengths[symbol] = length
    if hclen is None:
        order = dse_model.CODE_LENGTH_ORDER
        hclen = max(4, max(k for k in range(19) if cl_lengths[order[k]]) + 1)
    writer.write(final, 1)
    writer.write(2, 2)
    writer.write(literal_count - 257, 5)
    writer.write(distance_count - 1, 5)
    writer.write(hclen - 4, 4)
    for k in range(hclen):
        writer.write(cl_lengths[dse_model.CODE_LENGTH_ORDER[k]], 3)
    cl_codes = canonical_codes(cl_lengths)
    for symbol, value, width in symbols:
        writer.code(cl_codes[symbol], cl_lengths[symbol])
        writer.write(value, width)


def write_dynamic(writer, tokens, final, literal_lengths=None, distance_lengths=None, end=True):
    if literal_lengths is None:
        literal_lengths, distance_lengths = optimal_lengths(tokens)
    write_dynamic_header(writer, literal_lengths, distance_lengths, final)
    write_symbols(writer, tokens, literal_lengths, distance_lengths, end)


def optimal_lengths(tokens):
    literal = [0] * 286
    distance = [0] * 30
    literal[256] = 1
    for token in tokens:
        if isinstance(token, int):
            literal[token] += 1
        else:
            literal[length_symbol(token[0])[0]] += 1
            distance[distance_symbol(token[1])[0]] += 1
    # A literal/length code needs two codes to be complete
    if sum(1 for weight in literal if weight) < 2:
        literal[0 if literal[0] == 0 else 1] += 1
    literal_lengths = huffman_lengths(literal, 15)
    if any(distance):
        distance_lengths = huffman_lengths(distance, 15)
    else:
        distance_lengths = [0] * 30
    return literal_lengths, distance_lengths


def random_tokens(rng, count, history=0, max_distance=32768, match_share=0.4, short=False):
    """Random literals and back-references within the history so far."""
    tokens = []
    produced = history
    for _ in range(count):
        if produced >= 3 and rng.random() < match_share:
            length = rng.choice([3, 3, 4, 5, 10, 17, 31, 66, 130, 258]) if not short else 3
            distance = rng.randint(1, min(produced, max_distance))
            tokens.append((length, distance))
            produced += length
        else:
            tokens.append(rng.randrange(256))
            produced += 1
    return tokens


# ---------------------------------------------------------------
# Expected tokens from the reference model
# ---------------------------------------------------------------


class TokenInflater(dse_model.Inflater):
    """The reference inflater, recording literals and back-references as tokens."""

    def __init__(self):
        self.tokens = []
        self.copying = False
        super().__init__(lambda byte, offset: None)

    def put(self, byte):
        if not self.copying:
            self.tokens.append((TOKEN_LITERAL, 0, byte))
        super().put(byte)

    def copy(self, distance, length):
        self.tokens.append((TOKEN_MATCH, length, distance))
        self.copying = True
        super().copy(distance, length)
        self.copying = False


def expected_tokens(packets, started=True):
    """Tokens for a sequence of packets of one stream, as the decoder emits them."""
    tokens = []
    inflater = TokenInflater() if started else None
    for packet in packets:
        if inflater is None or not inflater.running:
            tokens.append((TOKEN_ERROR, 0, dse_model.DATA_AFTER_END))
            continue
        inflater.feed(packet)
        tokens += inflater.tokens
        inflater.tokens = []
        if inflater.ended:
            tokens.append((TOKEN_END, 0, 0))
        elif inflater.error:
            tokens.append((TOKEN_ERROR, 0, inflater.error))
    return tokens, inflater


# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------


class Suite:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.stimulus = []
        self.tokens = []
        self.names = []
        self.only = None

    def command(self, command, data=0, count=0, last=0):
        self.stimulus.append(command << 263 | last << 262 | count << 256 | data)

    def packets(self, stream, split, save_share=0.0):
        """Cut a stream into packets; sizes from `split` (a list or "random")."""
        pieces = []
        position = 0
        while position < len(stream):
            if split == "random":
                size = self.rng.choice([1, 2, 3, 5, 8, 13, 31, 32, 33, 64, 100, 700, 1500])
            elif split == "tiny":
                size = self.rng.randint(1, 3)
            else:
                size = split
            pieces.append(stream[position:position + size])
            position += size
        return pieces

    def feed(self, pieces, save_share):
        for piece in pieces:
            for first in range(0, len(piece), 32):
                chunk = piece[first:first + 32]
                last = int(first + 32 >= len(piece))
                self.command(COMMAND_BEAT, int.from_bytes(chunk, "little"), len(chunk) & 63, last)
            if self.rng.random() < save_share:
                self.command(COMMAND_SAVE)

    def case(self, name, stream, split="random", save_share=0.0, extra_packets=0,
             expect_error=None, expect_end=True, measure=False, started=True):
        pieces = self.packets(stream, split)
        if self.only and self.only not in name:
            return
        for _ in range(extra_packets):
            pieces.append(bytes(self.rng.randrange(256) for _ in range(self.rng.randint(1, 70))))
        tokens, inflater = expected_tokens(pieces, started)

        # The generator checks its own intent against the model
        if started:
            if expect_error is not None and inflater.error != expect_error:
                raise SystemExit(f"{name}: model error {inflater.error}, intended {expect_error}")
            if expect_error is None and expect_end and not inflater.ended:
                raise SystemExit(f"{name}: model did not reach the end (error {inflater.error})")
            if expect_error is None and expect_end and not measure:
                self.check_against_zlib(name, stream, tokens)

        if started:
            self.command(COMMAND_START, FLAG_MEASURE if measure else 0)
        self.feed(pieces, save_share)
        self.tokens += tokens
        self.command(COMMAND_CHECK, len(self.tokens))
        self.names.append((name, len(pieces), len(tokens)))

    def stream(self, name, pieces, save_share):
        """One stream from packets given as they are."""
        if self.only and self.only not in name:
            return
        tokens, _ = expected_tokens(pieces)
        self.command(COMMAND_START)
        self.feed(pieces, save_share)
        self.tokens += tokens
        self.command(COMMAND_CHECK, len(self.tokens))
        self.names.append((name, len(pieces), len(tokens)))

    def check_against_zlib(self, name, stream, tokens):
        output = bytearray()
        for kind, length, value in tokens:
            if kind == TOKEN_LITERAL:
                output.append(value)
            elif kind == TOKEN_MATCH:
                for _ in range(length):
                    output.append(output[-value])
        try:
            reference = zlib.decompressobj(-15).decompress(stream)
        except zlib.error:
            return
        if bytes(output) != reference:
            raise SystemExit(f"{name}: model tokens disagree with zlib")

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        notice = "// Generated by tb/unit/decoder/decoder_vectors.py; do not edit.\n"
        with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
            handle.write(notice)
            for word in self.stimulus:
                handle.write(f"{word:0{STIMULUS_DIGITS}x}\n")
        with open(os.path.join(directory, "tokens.hex"), "w") as handle:
            handle.write(notice)
            for kind, length, value in self.tokens:
                handle.write(f"{kind << 25 | length << 16 | value:0{TOKEN_DIGITS}x}\n")
        with open(os.path.join(directory, "cases.txt"), "w") as handle:
            for index, (name, packets, tokens) in enumerate(self.names):
                handle.write(f"{index:4d}  {name:40s} {packets:6d} packets {tokens:7d} tokens\n")


def sample_text(rng, size):
    words = ["packet", "stream", "deflate", "inflate", "window", "lane", "scanner", "automaton",
             "the", "a", "of", "and", "GET /index.html HTTP/1.1", "Host:", "\r\n", "0x1D5E", "match"]
    out = []
    while sum(len(w) for w in out) < size:
        out.append(rng.choice(words))
        out.append(" " if rng.random() < 0.8 else "\n")
    return "".join(out).encode()[:size]


def deflate(data, level, strategy=zlib.Z_DEFAULT_STRATEGY):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, 9, strategy)
    return compressor.compress(data) + compressor.flush()


def build_function_cases(suite, rng, save_share):
    """Valid streams: zlib levels, fixed and dynamic blocks, stored blocks, limits."""
    corpus = [
        ("text", sample_text(rng, 6000)),
        ("random", bytes(rng.randrange(256) for _ in range(3000))),
        ("runs", bytes([65] * 2000 + [66] * 700 + list(range(256)) * 4)),
        ("mixed", sample_text(rng, 2500) + bytes(rng.randrange(256) for _ in range(500)) + sample_text(rng, 2500)),
        ("short", b"abc"),
        ("empty", b""),
    ]
    for level in (0, 1, 6, 9):
        for name, data in corpus:
            suite.case(f"zlib{level}_{name}", deflate(data, level), "random", save_share)
    suite.case("zlib6_fixed_text", deflate(sample_text(rng, 4000), 6, zlib.Z_FIXED), "random", save_share)
    suite.case("zlib6_huffman_only", deflate(sample_text(rng, 3000), 6, zlib.Z_HUFFMAN_ONLY), "random", save_share)
    suite.case("zlib9_long_window", deflate(sample_text(rng, 20000) + bytes(rng.randrange(256) for _ in range(34000))
                                             + sample_text(rng, 20000), 9), "random", save_share)

    # Back-references at the window limit and the longest length
    writer = BitWriter()
    block = [rng.randrange(256) for _ in range(32768)]
    write_stored(writer, bytes(block), 0)
    write_fixed(writer, [(258, 32768), (3, 32768), (258, 1), (257, 32767), (4, 1)], 1)
    suite.case("window_limit", writer.data(), "random", save_share)

    # Stored blocks: several, empty ones, final empty block
    writer = BitWriter()
    write_stored(writer, b"stored one", 0)
    write_stored(writer, b"", 0)
    write_fixed(writer, [104, 105], 0)
    write_stored(writer, bytes(range(200)), 0)
    write_stored(writer, b"", 1)
    suite.case("stored_blocks", writer.data(), "random", save_share)

    # Fixed block holding only its end code, then many tiny blocks of each type
    writer = BitWriter()
    write_fixed(writer, [], 0)
    for index in range(12):
        kind = index % 3
        tokens = random_tokens(rng, rng.randint(0, 6), history=3 if index else 0)
        if index == 0:
            tokens = [1, 2, 3] + tokens
        if kind == 0:
            write_fixed(writer, tokens, 0)
        elif kind == 1:
            write_dynamic(writer, tokens, 0)
        else:
            write_stored(writer, bytes(rng.randrange(256) for _ in range(rng.randint(0, 9))), 0)
    write_fixed(writer, [7], 1)
    suite.case("tiny_blocks", writer.data(), "tiny", save_share)

    # Dynamic codes with 15-bit codes: a skewed complete code
    literal_lengths = [0] * 286
    skewed = list(range(1, 15)) + [15, 15]
    symbols = [65, 66, 256, 257, 67, 258, 68, 265, 69, 70, 285, 71, 72, 0, 255, 270]
    for symbol, length in zip(symbols, skewed):
        literal_lengths[symbol] = length
    distance_lengths = [0] * 30
    for symbol, length in zip([0, 3, 29, 10, 5, 4], [1, 2, 3, 4, 5, 5]):
        distance_lengths[symbol] = length
    tokens = [65, 66, 67, (3, 1), (4, 4), 255, 0, (258, 5), (11, 4), 72, (16, 5), (25, 7), (40, 33), 71]
    tokens += [rng.choice([65, 66, 67, 68, 69, 70, 71, 72, 0, 255]) for _ in range(60)]
    writer = BitWriter()
    write_dynamic(writer, tokens, 1, literal_lengths, distance_lengths)
    suite.case("dynamic_15bit_codes", writer.data(), "random", save_share)

    # Dynamic block whose distance code is one code of length 1
    distance_lengths = [0] * 30
    distance_lengths[4] = 1
    tokens = [10, 11, 12, 13, 14, 15, (3, 5), (7, 6), 9, (10, 5)]
    literal_lengths, _ = optimal_lengths(tokens)
    writer = BitWriter()
    write_dynamic(writer, tokens, 1, literal_lengths, distance_lengths)
    suite.case("dynamic_single_distance", writer.data(), "random", save_share)

    # Dynamic block without distance codes
    tokens = [rng.randrange(256) for _ in range(300)]
    literal_lengths, _ = optimal_lengths(tokens)
    writer = BitWriter()
    write_dynamic(writer, tokens, 1, literal_lengths, [0] * 30)
    suite.case("dynamic_no_distance", writer.data(), "random", save_share)

    # All 286 literal/length codes and 30 distance codes in use
    tokens = list(range(256)) + [(length, 1 + length % 200) for length in range(3, 259)]
    tokens += [(3, distance) for distance in (1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257,
                                              385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145, 8193,
                                              12289, 16385, 24577) if distance <= 20000]
    writer = BitWriter()
    write_stored(writer, bytes(rng.randrange(256) for _ in range(25000)), 0)
    write_dynamic(writer, tokens, 1)
    suite.case("dynamic_all_symbols", writer.data(), "random", save_share)

    # One-byte packets with a save and restore after every one, through dynamic
    # and stored headers
    writer = BitWriter()
    write_dynamic(writer, random_tokens(rng, 40, match_share=0.3), 0)
    write_stored(writer, b"xyz", 0)
    write_dynamic(writer, random_tokens(rng, 30, history=40, match_share=0.3), 1)
    suite.case("every_byte_saved", writer.data(), 1, save_share=1.0)

    # Data after the end of a stream: one error token for each whole packet
    suite.case("after_end", deflate(b"hello hello hello", 6), "random", save_share, extra_packets=4)

    # Streams cut short: every token whose bits arrived must come out
    stream = deflate(sample_text(rng, 400), 6)
    for cut in sorted(rng.sample(range(1, len(stream)), 10)):
        suite.case(f"cut_at_{cut}", stream[:cut], "random", save_share, expect_end=False)
    writer = BitWriter()
    write_fixed(writer, [1, 2, 3, (3, 2)], 1)
    stream = writer.data()
    for cut in range(1, len(stream) + 1):
        suite.case(f"fixed_cut_at_{cut}", stream[:cut], 1, save_share, expect_end=cut == len(stream))


def build_error_cases(suite, rng, save_share):
    """Malformed streams, each checked against the error the model reports."""
    tokens = [72, 101, 108, 108, 111, (3, 2), 33]
    literal_lengths, distance_lengths = optimal_lengths(tokens)

    def error_case(name, writer, code, after=2):
        suite.case(name, writer.data(), "random", save_share, extra_packets=after, expect_error=code)

    writer = BitWriter()
    write_fixed(writer, [1, 2], 0)
    writer.write(1, 1)
    writer.write(3, 2)
    writer.write(0x55, 8)
    error_case("block_type_3", writer, 1)

    writer = BitWriter()
    write_stored(writer, b"abc", 1, complement=0x1234)
    error_case("stored_complement", writer, 2)

    for field, value in (("hlit", 30), ("hlit", 31), ("hdist", 30), ("hdist", 31)):
        writer = BitWriter()
        writer.write(1, 1)
        writer.write(2, 2)
        writer.write(value if field == "hlit" else 0, 5)
        writer.write(value if field == "hdist" else 0, 5)
        writer.write(0, 4)
        writer.write(0x3FF, 10)
        error_case(f"{field}_{value}", writer, 3)

    sequence_symbols = [(16, 0, 2)] + run_lengths(literal_lengths[:257] + distance_lengths[:1])
    writer = BitWriter()
    write_dynamic_header(writer, literal_lengths, distance_lengths, 1, symbols=sequence_symbols,
                         literal_count=257, distance_count=1)
    error_case("repeat_without_previous", writer, 3)

    symbols = run_lengths(literal_lengths[:257] + distance_lengths[:1])[:-1] + [(18, 127, 7)]
    writer = BitWriter()
    write_dynamic_header(writer, literal_lengths, distance_lengths, 1, symbols=symbols,
                         literal_count=257, distance_count=1)
    error_case("repeat_past_end", writer, 3)

    for name, cl in (("cl_incomplete", {0: 1, 18: 0}), ("cl_oversubscribed", {0: 1, 1: 1, 18: 1})):
        cl_lengths = [0] * 19
        for symbol, length in cl.items():
            cl_lengths[symbol] = length
        writer = BitWriter()
        write_dynamic_header(writer, literal_lengths, distance_lengths, 1, symbols=[(0, 0, 0)] * 3,
                             cl_lengths=cl_lengths)
        writer.write(0xFFFF, 16)
        error_case(name, writer, 3)

    broken = list(literal_lengths)
    broken[72] += 1
    writer = BitWriter()
    write_dynamic_header(writer, broken, distance_lengths, 1)
    writer.write(0xABCD, 16)
    error_case("literal_incomplete", writer, 3)

    broken = list(literal_lengths)
    broken[200] = 1
    writer = BitWriter()
    write_dynamic_header(writer, broken, distance_lengths, 1)
    error_case("literal_oversubscribed", writer, 3)

    writer = BitWriter()
    write_dynamic_header(writer, literal_lengths, [1, 1, 1] + [0] * 27, 1)
    error_case("distance_oversubscribed", writer, 3)

    writer = BitWriter()
    write_dynamic_header(writer, literal_lengths, [2, 2] + [0] * 28, 1)
    error_case("distance_incomplete", writer, 3)

    broken = list(literal_lengths)
    moved = broken[256]
    broken[256] = 0
    broken[90] = moved
    writer = BitWriter()
    write_dynamic_header(writer, broken, distance_lengths, 1)
    error_case("no_end_of_block", writer, 3)

    for symbol in (286, 287):
        writer = BitWriter()
        write_fixed(writer, [65, 66, ("raw", symbol)], 1)
        error_case(f"fixed_literal_{symbol}", writer, 4)
    for symbol in (30, 31):
        writer = BitWriter()
        write_fixed(writer, [65, 66, ("raw", 257), ("rawdistance", symbol)], 1)
        error_case(f"fixed_distance_{symbol}", writer, 4)

    distance_single = [0] * 30
    distance_single[2] = 1
    writer = BitWriter()
    write_dynamic(writer, [70, 71, 72, (3, 3), ("raw", 258), ("bits", 1, 1)], 1,
                  optimal_lengths([70, 71, 72, (3, 3), (4, 3)])[0], distance_single)
    error_case("single_distance_unused_pattern", writer, 4)

    writer = BitWriter()
    no_distance_literals = optimal_lengths([70, 71, 72, (4, 1)])[0]
    write_dynamic(writer, [70, 71, 72, ("raw", 266), ("bits", 1, 1)], 1, no_distance_literals, [0] * 30)
    error_case("distance_without_codes", writer, 4)

    writer = BitWriter()
    write_fixed(writer, [65, 66, 67, (5, 4)], 1)
    error_case("distance_too_far", writer, 5)

    # Far distance whose extra bits end the input: reported without more bits
    writer = BitWriter()
    write_fixed(writer, [65] * 10 + [(3, 2000)], 1, end=False)
    suite.case("distance_too_far_at_cut", writer.data()[:len(writer.bits) // 8] if len(writer.bits) % 8 == 0
               else writer.data(), 1, save_share, expect_error=5)



def build_measure_cases(suite, rng):
    """Long streams without gaps or back-pressure, for the throughput figures."""
    writer = BitWriter()
    write_fixed(writer, [rng.randrange(256) for _ in range(20000)], 1)
    suite.case("measure_fixed_literals", writer.data(), 1500, measure=True)

    writer = BitWriter()
    write_stored(writer, bytes(rng.randrange(256) for _ in range(20000)), 1)
    suite.case("measure_stored_bytes", writer.data(), 1500, measure=True)

    writer = BitWriter()
    tokens = [65, 66, 67, 68] * 10 + [(3, 33 + (index % 7)) for index in range(4000)]
    write_fixed(writer, tokens, 1)
    suite.case("measure_fixed_len3_matches", writer.data(), 1500, measure=True)

    writer = BitWriter()
    tokens = random_tokens(rng, 8000, match_share=0.5)
    write_dynamic(writer, tokens, 1)
    suite.case("measure_dynamic_mixed", writer.data(), 1500, measure=True)

    suite.case("measure_zlib6_text", deflate(sample_text(rng, 60000), 6), 1500, measure=True)

    writer = BitWriter()
    for index in range(8):
        write_dynamic(writer, random_tokens(rng, 400, history=3 if index else 0, match_share=0.3)
                      if index else [1, 2, 3] + random_tokens(rng, 400, history=3, match_share=0.3), int(index == 7))
    suite.case("measure_dynamic_blocks", writer.data(), 1500, measure=True)


def build_project_cases(suite, directories, save_share):
    """Each flow of the project's engine cases, as streams of its packets."""
    import dse_case
    for directory in directories:
        case = dse_case.Case.read(directory)
        flows = {}
        for packet in case.packets:
            flows.setdefault(packet.flow, []).append(packet)
        for flow, packets in flows.items():
            stream = []
            for packet in packets:
                if packet.start and stream:
                    suite.stream(f"{case.name}_flow{flow}", stream, save_share)
                    stream = []
                if packet.start or stream:
                    stream.append(packet.data)
            if stream:
                suite.stream(f"{case.name}_flow{flow}", stream, save_share)


def main():
    parser = argparse.ArgumentParser(description="Write decoder unit test vectors.")
    parser.add_argument("--out", default=os.path.join(HERE, "..", "..", "..", "build", "unit", "decoder"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--save-share", type=float, default=0.15,
                        help="chance of a save, reset and restore after each packet")
    parser.add_argument("--only", help="keep only cases whose name holds this text")
    parser.add_argument("--cases", nargs="*", default=[],
                        help="case directories of the engine whose flows are run as streams")
    arguments = parser.parse_args()

    suite = Suite(arguments.seed)
    suite.only = arguments.only
    rng = random.Random(arguments.seed + 1000)
    suite.command(COMMAND_BIST)
    suite.case("before_start", b"\x01\x02\x03" * 20, "random", arguments.save_share, started=False,
               expect_end=False)
    build_error_cases(suite, rng, arguments.save_share)
    build_function_cases(suite, rng, arguments.save_share)
    build_project_cases(suite, arguments.cases, arguments.save_share)
    build_measure_cases(suite, rng)
    suite.command(COMMAND_FINISH)
    suite.write(arguments.out)
    print(f"{len(suite.names)} cases, {len(suite.tokens)} tokens, {len(suite.stimulus)} commands")


if __name__ == "__main__":
    main()
