#!/usr/bin/env python3
# ---------------------------------------------------------------
# dse_model.py  Reference model of the engine at its ports
# ---------------------------------------------------------------

import argparse
import os
import sys
from typing import NamedTuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dse_case  # noqa: E402

# ---------------------------------------------------------------
# Reports and error codes
# ---------------------------------------------------------------

MATCH        = 1
STREAM_END   = 2
STREAM_ERROR = 3

RESERVED_BLOCK   = 1
STORED_LENGTH    = 2
BAD_HEADER       = 3
INVALID_SYMBOL   = 4
DISTANCE_TOO_FAR = 5
DATA_AFTER_END   = 6

LANE_MASK   = 3 << 48
OFFSET_MASK = (1 << 40) - 1


class Report(NamedTuple):
    kind: int
    flow: int
    code: int
    offset: int

    @property
    def word(self):
        """The 64-bit report beat, with lane bits [49:48] left at 0."""
        return self.kind << 61 | self.flow << 50 | self.code << 40 | (self.offset & OFFSET_MASK)

    @classmethod
    def from_word(cls, word):
        return cls(word >> 61 & 7, word >> 50 & 0x7FF, word >> 40 & 0xFF, word & OFFSET_MASK)

    def __str__(self):
        names = {MATCH: "match", STREAM_END: "end", STREAM_ERROR: "error"}
        return f"{names.get(self.kind, self.kind)} flow {self.flow} code {self.code} offset {self.offset}"


class StreamError(Exception):
    def __init__(self, code):
        super().__init__(f"stream error {code}")
        self.code = code


# ---------------------------------------------------------------
# DEFLATE tables (RFC 1951, section 3.2.5)
# ---------------------------------------------------------------

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]

DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0] + [n for n in range(1, 14) for _ in range(2)]

CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]

END_OF_BLOCK  = 256
WINDOW_SIZE   = 32768
MAX_CODE_BITS = 15


# ---------------------------------------------------------------
# Canonical Huffman codes
# ---------------------------------------------------------------

class HuffmanCode:
    """Canonical prefix code built from code lengths (RFC 1951, section 3.2.2)."""

    def __init__(self, lengths):
        self.counts = [0] * (MAX_CODE_BITS + 1)
        for length in lengths:
            self.counts[length] += 1
        self.counts[0] = 0
        self.max_length = max([length for length in lengths if length] + [0])

        # Kraft sum as unused code space at each length
        left = 1
        for length in range(1, MAX_CODE_BITS + 1):
            left = 2 * left - self.counts[length]
            if left < 0:
                break
        self.oversubscribed = left < 0
        self.complete = left == 0
        self.single = self.max_length == 1 and self.counts[1] == 1

        # First code and first symbol index of each length
        self.symbols = sorted((length, symbol) for symbol, length in enumerate(lengths) if length)
        self.symbols = [symbol for _, symbol in self.symbols]
        self.first = [0] * (MAX_CODE_BITS + 1)
        self.index = [0] * (MAX_CODE_BITS + 1)
        code = 0
        index = 0
        for length in range(1, MAX_CODE_BITS + 1):
            code = (code + self.counts[length - 1]) << 1
            self.first[length] = code
            self.index[length] = index
            index += self.counts[length]


FIXED_LITERAL = HuffmanCode([8] * 144 + [9] * 112 + [7] * 24 + [8] * 8)
FIXED_DISTANCE = HuffmanCode([5] * 32)


# ---------------------------------------------------------------
# Inflater
# ---------------------------------------------------------------

class Inflater:
    """One raw DEFLATE stream, fed piece by piece.

    The decoder is a generator that runs until it needs a bit that has not
    arrived and then waits for the next piece. Every check is made as soon
    as the bits it depends on have been read, in stream order, so an error
    is found in the piece that holds the last bit it depends on. The points
    of detection are listed here.

    code 1  the third bit of the block header
    code 2  the last bit of NLEN
    code 3  the last bit of the HLIT field, of the HDIST field, of the
            last code-length code length, of a code-length symbol 16 (ahead
            of its extra bits), of a repeat's extra bits, and of the last
            code length of the block
    code 4  the last bit of a literal/length or distance code, the first
            bit that leaves every code of the single distance code, and the
            last length extra bit when the block has no distance codes
    code 5  the last distance extra bit
    """

    def __init__(self, output):
        self.output = output
        self.input = bytearray()
        self.position = 0
        self.window = bytearray()
        self.length = 0
        self.ended = False
        self.error = 0
        self.steps = self.stream()

    @property
    def running(self):
        return not self.ended and not self.error

    def feed(self, piece):
        """Inflate as far as the bits received so far allow."""
        self.input += piece
        try:
            next(self.steps)
        except StopIteration:
            self.ended = True
        except StreamError as error:
            self.error = error.code

        # Drop consumed input
        consumed = self.position >> 3
        del self.input[:consumed]
        self.position -= 8 * consumed

    # -----------------------------------------------------------
    # Bit access
    # -----------------------------------------------------------

    def available(self):
        return 8 * len(self.input) - self.position

    def bits(self, count):
        """Read `count` bits, least significant first, waiting for input."""
        while self.available() < count:
            yield
        first = self.position >> 3
        last = (self.position + count + 7) >> 3
        value = int.from_bytes(self.input[first:last], "little") >> (self.position & 7)
        self.position += count
        return value & ((1 << count) - 1)

    def decode(self, code):
        """Read one symbol of a Huffman code, bit by bit, most significant first."""
        value = 0
        for length in range(1, code.max_length + 1):
            while self.available() < 1:
                yield
            bit = self.input[self.position >> 3] >> (self.position & 7) & 1
            self.position += 1
            value = value << 1 | bit
            if value - code.first[length] < code.counts[length]:
                return code.symbols[code.index[length] + value - code.first[length]]
        raise StreamError(INVALID_SYMBOL)

    # -----------------------------------------------------------
    # Output
    # -----------------------------------------------------------

    def put(self, byte):
        self.output(byte, self.length)
        self.window.append(byte)
        self.length += 1
        if len(self.window) >= 2 * WINDOW_SIZE:
            del self.window[:-WINDOW_SIZE]

    def copy(self, distance, length):
        for _ in range(length):
            self.put(self.window[-distance])

    # -----------------------------------------------------------
    # Blocks
    # -----------------------------------------------------------

    def stream(self):
        final = 0
        while not final:
            final = yield from self.bits(1)
            kind = yield from self.bits(2)
            if kind == 0:
                yield from self.stored()
            elif kind == 1:
                yield from self.codes(FIXED_LITERAL, FIXED_DISTANCE)
            elif kind == 2:
                literal, distance = yield from self.dynamic_header()
                yield from self.codes(literal, distance)
            else:
                raise StreamError(RESERVED_BLOCK)

    def stored(self):
        # The padding bits belong to a byte that has already arrived
        self.position = (self.position + 7) & ~7
        length = yield from self.bits(16)
        complement = yield from self.bits(16)
        if length != complement ^ 0xFFFF:
            raise StreamError(STORED_LENGTH)

        while length:
            while self.available() < 8:
                yield
            first = self.position >> 3
            count = min(length, len(self.input) - first)
            for byte in self.input[first:first + count]:
                self.put(byte)
            self.position += 8 * count
            length -= count

    def dynamic_header(self):
        literal_count = (yield from self.bits(5)) + 257
        if literal_count > 286:
            raise StreamError(BAD_HEADER)
        distance_count = (yield from self.bits(5)) + 1
        if distance_count > 30:
            raise StreamError(BAD_HEADER)
        length_count = (yield from self.bits(4)) + 4

        # Code-length code
        lengths = [0] * 19
        for symbol in CODE_LENGTH_ORDER[:length_count]:
            lengths[symbol] = yield from self.bits(3)
        length_code = HuffmanCode(lengths)
        if not length_code.complete:
            raise StreamError(BAD_HEADER)

        # Literal/length and distance code lengths as one sequence
        total = literal_count + distance_count
        lengths = []
        while len(lengths) < total:
            symbol = yield from self.decode(length_code)
            if symbol < 16:
                lengths.append(symbol)
                continue
            if symbol == 16:
                if not lengths:
                    raise StreamError(BAD_HEADER)
                value = lengths[-1]
                repeat = 3 + (yield from self.bits(2))
            elif symbol == 17:
                value = 0
                repeat = 3 + (yield from self.bits(3))
            else:
                value = 0
                repeat = 11 + (yield from self.bits(7))
            if len(lengths) + repeat > total:
                raise StreamError(BAD_HEADER)
            lengths += [value] * repeat

        # Both codes
        literal = HuffmanCode(lengths[:literal_count])
        distance = HuffmanCode(lengths[literal_count:])
        if lengths[END_OF_BLOCK] == 0 or not literal.complete:
            raise StreamError(BAD_HEADER)
        if distance.oversubscribed:
            raise StreamError(BAD_HEADER)
        if not distance.complete and not distance.single and distance.max_length:
            raise StreamError(BAD_HEADER)
        return literal, distance

    def codes(self, literal, distance):
        while True:
            symbol = yield from self.decode(literal)
            if symbol < 256:
                self.put(symbol)
                continue
            if symbol == END_OF_BLOCK:
                return
            if symbol > 285:
                raise StreamError(INVALID_SYMBOL)

            # Back-reference
            symbol -= 257
            length = LENGTH_BASE[symbol] + (yield from self.bits(LENGTH_EXTRA[symbol]))
            symbol = yield from self.decode(distance)
            if symbol > 29:
                raise StreamError(INVALID_SYMBOL)
            offset = DISTANCE_BASE[symbol] + (yield from self.bits(DISTANCE_EXTRA[symbol]))
            if offset > min(self.length, WINDOW_SIZE):
                raise StreamError(DISTANCE_TOO_FAR)
            self.copy(offset, length)


class Inflated(NamedTuple):
    output: bytes
    ended: bool
    error: int


def inflate(data):
    """Inflate one whole raw DEFLATE stream."""
    output = bytearray()
    inflater = Inflater(lambda byte, offset: output.append(byte))
    inflater.feed(data)
    return Inflated(bytes(output), inflater.ended, inflater.error)


# ---------------------------------------------------------------
# Rule image
# ---------------------------------------------------------------

STATE_COUNT = 256
CLASS_COUNT = 16


class RuleImage:
    """Transition rows and byte-class map, in the 260-beat memory layout."""

    def __init__(self, beats):
        if len(beats) != dse_case.IMAGE_BEATS:
            raise ValueError(f"a rule image has {dse_case.IMAGE_BEATS} beats")
        self.beats = list(beats)
        self.rows = [[beats[state] >> (16 * c) & 0xFFFF for c in range(CLASS_COUNT)]
                     for state in range(STATE_COUNT)]
        self.classes = [beats[256 + byte // 64] >> (4 * (byte % 64)) & 0xF for byte in range(256)]

        # Entry for each state and byte value, for speed
        self.table = [[row[self.classes[byte]] for byte in range(256)] for row in self.rows]

    @classmethod
    def from_tables(cls, rows, classes):
        """Build from rows[state][class] = (next_state, match_id) and classes[byte]."""
        beats = []
        for state in range(STATE_COUNT):
            word = 0
            for c, (next_state, match_id) in enumerate(rows[state]):
                word |= (match_id << 8 | next_state) << (16 * c)
            beats.append(word)
        for group in range(4):
            word = 0
            for byte in range(64):
                word |= classes[64 * group + byte] << (4 * byte)
            beats.append(word)
        return cls(beats)

    def step(self, state, byte):
        """Return (next_state, match_id) for one byte."""
        entry = self.table[state][byte]
        return entry & 0xFF, entry >> 8


# ---------------------------------------------------------------
# Engine
# ---------------------------------------------------------------

class Flow:
    def __init__(self):
        self.inflater = None
        self.state = 0

    @property
    def length(self):
        return self.inflater.length if self.inflater else 0


class Engine:
    """The engine as seen at its stream ports: packets in, reports out.

    A packet with the start flag opens a new stream for its flow, with an
    empty history, offset 0 and automaton state 0. A packet without it
    continues the flow's open stream, or is dropped with one code 6 report
    when the flow has no open stream. The reports of a packet come back in
    stream order.
    """

    def __init__(self, image):
        self.image = image
        self.flows = {}
        self.reports = []

    def load_rules(self, image):
        """Rule load between packets: every flow restarts its automaton."""
        self.image = image
        for flow in self.flows.values():
            flow.state = 0

    def packet(self, number, start, data):
        """Process one packet and return its reports in order."""
        self.reports = []
        flow = self.flows.setdefault(number, Flow())

        # Stream start or data after the end
        if start:
            flow.state = 0
            flow.inflater = Inflater(lambda byte, offset: self.scan(number, flow, byte, offset))
        elif flow.inflater is None or not flow.inflater.running:
            self.reports.append(Report(STREAM_ERROR, number, DATA_AFTER_END, flow.length))
            return self.reports

        flow.inflater.feed(data)
        if flow.inflater.ended:
            self.reports.append(Report(STREAM_END, number, 0, flow.inflater.length))
        elif flow.inflater.error:
            self.reports.append(Report(STREAM_ERROR, number, flow.inflater.error, flow.inflater.length))
        return self.reports

    def scan(self, number, flow, byte, offset):
        flow.state, match_id = self.image.step(flow.state, byte)
        if match_id:
            self.reports.append(Report(MATCH, number, match_id, offset))


def run_case(images, packets, reloads):
    """Expected reports of a packet sequence with rule loads before given packets."""
    engine = Engine(RuleImage(images[0]))
    reports = []
    pending = list(zip(reloads, images[1:]))
    for index, packet in enumerate(packets):
        while pending and pending[0][0] == index:
            engine.load_rules(RuleImage(pending.pop(0)[1]))
        reports += engine.packet(packet.flow, packet.start, packet.data)
    return reports


def compare_reports(expected, actual):
    """Compare report words flow by flow with lane bits masked; returns mismatch messages."""
    def by_flow(words):
        flows = {}
        for word in words:
            flows.setdefault(word >> 50 & 0x7FF, []).append(word & ~LANE_MASK)
        return flows

    messages = []
    expected_flows = by_flow(expected)
    actual_flows = by_flow(actual)
    for flow in sorted(set(expected_flows) | set(actual_flows)):
        want = expected_flows.get(flow, [])
        got = actual_flows.get(flow, [])
        for index in range(max(len(want), len(got))):
            if index >= len(want) or index >= len(got) or want[index] != got[index]:
                shown = [f"{words[index]:016x}" if index < len(words) else "none" for words in (want, got)]
                messages.append(f"flow {flow} report {index}: expected {shown[0]}, model {shown[1]}")
                break
    return messages


# ---------------------------------------------------------------
# Command line
# ---------------------------------------------------------------

def command_run(arguments):
    case = dse_case.Case.read(arguments.case)
    for report in run_case(case.images, case.packets, case.reloads):
        print(f"{report.word:016x}  {report}")
    return 0


def command_check(arguments):
    failures = 0
    for directory in arguments.cases:
        try:
            case = dse_case.Case.read(directory)
        except (OSError, dse_case.CaseFormatError) as error:
            print(f"{directory}: FAIL ({error})")
            failures += 1
            continue
        words = [report.word for report in run_case(case.images, case.packets, case.reloads)]
        messages = compare_reports(case.reports, words)
        for message in messages:
            print(f"{case.name}: {message}")
        print(f"{case.name}: {'FAIL' if messages else 'pass'} ({len(case.reports)} reports)")
        failures += bool(messages)
    print(f"{len(arguments.cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def command_inflate(arguments):
    with open(arguments.file, "rb") as handle:
        result = inflate(handle.read())
    sys.stdout.buffer.write(result.output)
    if result.error:
        print(f"stream error {result.error} after {len(result.output)} bytes", file=sys.stderr)
        return 1
    if not result.ended:
        print(f"stream not ended after {len(result.output)} bytes", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of the inflate-and-scan engine.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="print the reports of a case directory")
    run.add_argument("case")
    run.set_defaults(handler=command_run)
    check = commands.add_parser("check", help="compare case directories with their reports.hex")
    check.add_argument("cases", nargs="+")
    check.set_defaults(handler=command_check)
    inflate_command = commands.add_parser("inflate", help="inflate a raw DEFLATE file to standard output")
    inflate_command.add_argument("file")
    inflate_command.set_defaults(handler=command_inflate)
    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
