# ---------------------------------------------------------------
# deflate_writer.py  DEFLATE encoder with controlled block structure
# ---------------------------------------------------------------

import heapq
import os
import sys
from typing import NamedTuple

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from dse_model import (CODE_LENGTH_ORDER, DISTANCE_BASE, DISTANCE_EXTRA,  # noqa: E402
                       END_OF_BLOCK, LENGTH_BASE, LENGTH_EXTRA)

FIXED_LITERAL_LENGTHS  = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DISTANCE_LENGTHS = [5] * 32

# ---------------------------------------------------------------
# Tokens
# ---------------------------------------------------------------
# A token is a literal byte (int), a back-reference (length, distance)
# tuple, or a Raw symbol written as it is, for malformed streams. A Raw
# token of the "bits" alphabet writes its extra bits alone.


class Raw(NamedTuple):
    alphabet: str
    symbol: int
    extra: int = 0
    width: int = 0


def raw_bits(value, width):
    return Raw("bits", 0, value, width)


def length_symbol(length):
    """Literal/length symbol, extra value and extra width of a match length."""
    if not 3 <= length <= 258:
        raise ValueError(f"length {length}")
    index = max(index for index, base in enumerate(LENGTH_BASE) if base <= length)
    return 257 + index, length - LENGTH_BASE[index], LENGTH_EXTRA[index]


def distance_symbol(distance):
    if not 1 <= distance <= 32768:
        raise ValueError(f"distance {distance}")
    index = max(index for index, base in enumerate(DISTANCE_BASE) if base <= distance)
    return index, distance - DISTANCE_BASE[index], DISTANCE_EXTRA[index]


def apply_tokens(tokens, history=b""):
    """Bytes that the tokens produce after `history`."""
    output = bytearray(history)
    for token in tokens:
        if isinstance(token, int):
            output.append(token)
        else:
            length, distance = token
            if not 3 <= length <= 258 or not 1 <= distance <= min(len(output), 32768):
                raise ValueError(f"bad back-reference {token} at {len(output)}")
            for _ in range(length):
                output.append(output[-distance])
    return bytes(output[len(history):])


# ---------------------------------------------------------------
# Bit writer
# ---------------------------------------------------------------

class BitWriter:
    """Packs bits least significant first and records element spans."""

    def __init__(self):
        self.buffer = bytearray()
        self.accumulator = 0
        self.count = 0
        self.spans = []

    @property
    def position(self):
        return 8 * len(self.buffer) + self.count

    def write(self, value, width):
        if value >> width:
            raise ValueError(f"{value} does not fit {width} bits")
        self.accumulator |= value << self.count
        self.count += width
        while self.count >= 8:
            self.buffer.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.count -= 8

    def write_code(self, code, length):
        """Huffman codes go most significant bit first."""
        self.write(int(f"{code:0{length}b}"[::-1], 2) if length else 0, length)

    def element(self, width, label):
        """Record that the last `width` bits written form one element."""
        self.spans.append((self.position - width, self.position, label))

    def align(self):
        if self.count:
            self.write(0, 8 - self.count)

    def write_bytes(self, data):
        if self.count:
            raise ValueError("stored bytes must start on a byte boundary")
        self.buffer += data

    def finish(self, padding=0):
        """Return the stream bytes; padding bits of the last byte are `padding`."""
        if self.count:
            self.write(padding & ((1 << (8 - self.count)) - 1), 8 - self.count)
        return bytes(self.buffer)


# ---------------------------------------------------------------
# Huffman code lengths
# ---------------------------------------------------------------

def canonical_codes(lengths):
    """Code value of each symbol (RFC 1951, section 3.2.2)."""
    counts = [0] * 16
    for length in lengths:
        counts[length] += 1
    counts[0] = 0
    next_code = [0] * 16
    code = 0
    for length in range(1, 16):
        code = (code + counts[length - 1]) << 1
        next_code[length] = code
    codes = []
    for length in lengths:
        codes.append(next_code[length] if length else None)
        if length:
            next_code[length] += 1
    return codes


def huffman_lengths(frequencies, limit):
    """Code lengths of at most `limit` bits for the symbols with nonzero frequency.

    Frequencies are halved until the plain Huffman tree fits the limit,
    which gives a complete code whenever two or more symbols are used.
    """
    weights = list(frequencies)
    while True:
        used = [symbol for symbol, weight in enumerate(weights) if weight]
        lengths = [0] * len(weights)
        if len(used) == 1:
            lengths[used[0]] = 1
            return lengths
        heap = [(weights[symbol], symbol, [symbol]) for symbol in used]
        heapq.heapify(heap)
        while len(heap) > 1:
            weight_a, order_a, members_a = heapq.heappop(heap)
            weight_b, order_b, members_b = heapq.heappop(heap)
            for symbol in members_a + members_b:
                lengths[symbol] += 1
            heapq.heappush(heap, (weight_a + weight_b, min(order_a, order_b), members_a + members_b))
        if max(lengths) <= limit:
            return lengths
        weights = [(weight + 1) // 2 if weight else 0 for weight in weights]


# ---------------------------------------------------------------
# Dynamic header
# ---------------------------------------------------------------

class DynamicHeader(NamedTuple):
    """Fields of a dynamic block header, each free to be made malformed."""
    hlit: int
    hdist: int
    hclen: int
    code_lengths: list
    sequence: list


def run_length_sequence(lengths, repeats=True):
    """Code-length symbols (symbol, extra) for a sequence of code lengths."""
    sequence = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        index += run
        if not repeats:
            sequence += [(value, 0)] * run
            continue
        if value == 0:
            while run >= 11:
                step = min(run, 138)
                sequence.append((18, step - 11))
                run -= step
            if run >= 3:
                sequence.append((17, run - 3))
                run = 0
            sequence += [(0, 0)] * run
            continue
        sequence.append((value, 0))
        run -= 1
        while run >= 3:
            step = min(run, 6)
            sequence.append((16, step - 3))
            run -= step
        sequence += [(value, 0)] * run
    return sequence


def header_from_sequence(literal_count, distance_count, sequence, code_lengths=None):
    """Header for a given code-length sequence; the code-length code is fitted to it."""
    if code_lengths is None:
        frequencies = [0] * 19
        for symbol, _ in sequence:
            frequencies[symbol] += 1
        if sum(1 for f in frequencies if f) < 2:
            frequencies[1 if frequencies[0] else 0] += 1
        code_lengths = huffman_lengths(frequencies, 7)
    count = 19
    while count > 4 and code_lengths[CODE_LENGTH_ORDER[count - 1]] == 0:
        count -= 1
    return DynamicHeader(literal_count - 257, distance_count - 1, count - 4,
                         list(code_lengths), list(sequence))


def plan_header(literal_lengths, distance_lengths, repeats=True, code_lengths=None):
    """Header for the two codes; literal lengths cover 257 to 286 symbols."""
    sequence = run_length_sequence(list(literal_lengths) + list(distance_lengths), repeats)
    return header_from_sequence(len(literal_lengths), len(distance_lengths), sequence, code_lengths)


def write_header(writer, header):
    start = writer.position
    writer.write(header.hlit, 5)
    writer.write(header.hdist, 5)
    writer.write(header.hclen, 4)
    for symbol in CODE_LENGTH_ORDER[:header.hclen + 4]:
        writer.write(header.code_lengths[symbol], 3)
    writer.element(writer.position - start, "header fields")
    codes = canonical_codes(header.code_lengths)
    for symbol, extra in header.sequence:
        start = writer.position
        writer.write_code(codes[symbol], header.code_lengths[symbol])
        writer.write(extra, {16: 2, 17: 3, 18: 7}.get(symbol, 0))
        writer.element(writer.position - start, "code length")


# ---------------------------------------------------------------
# Blocks
# ---------------------------------------------------------------

def write_block_start(writer, final, kind):
    writer.write(int(final), 1)
    writer.write(kind, 2)
    writer.element(3, "block header")


def write_stored(writer, data, final, length=None, complement=None):
    """Stored block; `length` and `complement` override LEN and NLEN."""
    write_block_start(writer, final, 0)
    writer.align()
    length = len(data) if length is None else length
    complement = length ^ 0xFFFF if complement is None else complement
    writer.write(length, 16)
    writer.write(complement, 16)
    writer.element(32, "stored length")
    writer.write_bytes(data)


def write_tokens(writer, tokens, literal_lengths, distance_lengths, end=True):
    literal_codes = canonical_codes(literal_lengths)
    distance_codes = canonical_codes(distance_lengths)

    def put(codes, lengths, symbol, label):
        if symbol >= len(lengths) or not lengths[symbol]:
            raise ValueError(f"{label} symbol {symbol} has no code")
        writer.write_code(codes[symbol], lengths[symbol])

    for token in tokens:
        start = writer.position
        if isinstance(token, int):
            put(literal_codes, literal_lengths, token, "literal")
            writer.element(writer.position - start, "literal")
        elif isinstance(token, Raw) and token.alphabet == "bits":
            writer.write(token.extra, token.width)
            writer.element(token.width, "raw bits")
        elif isinstance(token, Raw):
            codes, lengths = ((literal_codes, literal_lengths) if token.alphabet == "literal"
                              else (distance_codes, distance_lengths))
            put(codes, lengths, token.symbol, token.alphabet)
            writer.write(token.extra, token.width)
            writer.element(writer.position - start, f"raw {token.alphabet}")
        else:
            length, distance = token
            symbol, extra, width = length_symbol(length)
            put(literal_codes, literal_lengths, symbol, "length")
            writer.write(extra, width)
            writer.element(writer.position - start, "length")
            start = writer.position
            symbol, extra, width = distance_symbol(distance)
            put(distance_codes, distance_lengths, symbol, "distance")
            writer.write(extra, width)
            writer.element(writer.position - start, "distance")
    if end:
        start = writer.position
        put(literal_codes, literal_lengths, END_OF_BLOCK, "end")
        writer.element(writer.position - start, "end of block")


def write_fixed(writer, tokens, final, end=True):
    write_block_start(writer, final, 1)
    write_tokens(writer, tokens, FIXED_LITERAL_LENGTHS, FIXED_DISTANCE_LENGTHS, end)


def token_frequencies(tokens):
    literal = [0] * 286
    distance = [0] * 30
    for token in tokens:
        if isinstance(token, int):
            literal[token] += 1
        elif not isinstance(token, Raw):
            literal[length_symbol(token[0])[0]] += 1
            distance[distance_symbol(token[1])[0]] += 1
    literal[END_OF_BLOCK] += 1
    return literal, distance


def dynamic_codes(tokens):
    """Literal/length and distance code lengths fitted to the tokens.

    A literal/length code always gets two or more symbols so that it is
    complete. A block without back-references gets no distance codes, and
    one with a single distance symbol gets one code of length 1.
    """
    literal, distance = token_frequencies(tokens)
    if sum(1 for f in literal if f) < 2:
        literal[0] += 1
    literal_lengths = huffman_lengths(literal, 15)
    if any(distance):
        distance_lengths = huffman_lengths(distance, 15)
    else:
        distance_lengths = [0]

    # Trailing zeros dropped down to the header minimum
    while len(literal_lengths) > 257 and literal_lengths[-1] == 0:
        literal_lengths.pop()
    while len(distance_lengths) > 1 and distance_lengths[-1] == 0:
        distance_lengths.pop()
    return literal_lengths, distance_lengths


def write_dynamic(writer, tokens, final, literal_lengths=None, distance_lengths=None,
                  header=None, repeats=True, end=True):
    """Dynamic block; codes are fitted to the tokens unless given."""
    if literal_lengths is None:
        literal_lengths, fitted_distance = dynamic_codes(tokens)
        if distance_lengths is None:
            distance_lengths = fitted_distance
    if header is None:
        header = plan_header(literal_lengths, distance_lengths, repeats)
    write_block_start(writer, final, 2)
    write_header(writer, header)
    write_tokens(writer, tokens, literal_lengths, distance_lengths, end)


# ---------------------------------------------------------------
# Back-reference search
# ---------------------------------------------------------------

CHAIN_LENGTH = 24


def find_matches(data, history=b""):
    """Greedy LZ77 tokens for `data`, searching the last 24 places of each three-byte key."""
    whole = bytes(history) + bytes(data)
    heads = {}
    tokens = []
    position = len(history)
    for start in range(max(0, position - 32768), position):
        heads.setdefault(whole[start:start + 3], []).append(start)
    while position < len(whole):
        best_length = 0
        best_distance = 0
        candidates = heads.get(whole[position:position + 3], [])
        for start in reversed(candidates[-CHAIN_LENGTH:]):
            distance = position - start
            if distance > 32768:
                break
            length = 0
            while length < 258 and position + length < len(whole) and \
                    whole[start + length] == whole[position + length]:
                length += 1
            if length > best_length:
                best_length = length
                best_distance = distance
        step = best_length if best_length >= 3 else 1
        if step == 1:
            tokens.append(whole[position])
        else:
            tokens.append((best_length, best_distance))
        for index in range(position, position + step):
            heads.setdefault(whole[index:index + 3], []).append(index)
        position += step
    return tokens
