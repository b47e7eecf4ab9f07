# ---------------------------------------------------------------
# test_errors.py  Error codes, offsets and points of detection
# ---------------------------------------------------------------

import os
import sys
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import deflate_writer as dw  # noqa: E402
import dse_model  # noqa: E402
from deflate_writer import Raw  # noqa: E402

LETTERS = list(b"the quick brown fox jumps over the lazy dog")


def byte_by_byte(stream):
    """Feed one byte at a time; return (bytes fed when it failed, offset, code)."""
    inflater = dse_model.Inflater(lambda byte, offset: None)
    for count in range(1, len(stream) + 1):
        inflater.feed(stream[count - 1:count])
        if inflater.error:
            return count, inflater.length, inflater.error
    return None, inflater.length, 0


class Failure(unittest.TestCase):
    """Each stream is built up to its deciding bit, whose position is noted."""

    def setUp(self):
        self.writer = dw.BitWriter()
        self.output = 0

    def lead(self):
        """A valid non-final fixed block of 43 literals."""
        dw.write_fixed(self.writer, LETTERS, False)
        self.output = len(LETTERS)

    def expect(self, code):
        deciding = self.writer.position
        stream = self.writer.finish() + b"\xa5" * 8
        self.assertEqual(byte_by_byte(stream), ((deciding + 7) // 8, self.output, code))
        self.assertEqual(dse_model.inflate(stream).error, code)

    def dynamic_start(self, literal_lengths, distance_lengths, change=lambda header: header):
        header = change(dw.plan_header(literal_lengths, distance_lengths))
        dw.write_block_start(self.writer, True, 2)
        return header

    # -----------------------------------------------------------
    # Codes 1 and 2
    # -----------------------------------------------------------

    def test_reserved_first(self):
        dw.write_block_start(self.writer, False, 3)
        self.expect(dse_model.RESERVED_BLOCK)

    def test_reserved_after_output(self):
        self.lead()
        dw.write_block_start(self.writer, True, 3)
        self.expect(dse_model.RESERVED_BLOCK)

    def test_stored_length(self):
        for length, complement in [(5, 5 ^ 0xFFFF ^ 0x8000), (0, 0), (0xFFFF, 0xFFFF)]:
            with self.subTest(length=length, complement=complement):
                self.setUp()
                self.lead()
                dw.write_stored(self.writer, b"", True, length=length, complement=complement)
                self.expect(dse_model.STORED_LENGTH)

    # -----------------------------------------------------------
    # Code 3
    # -----------------------------------------------------------

    def test_field_limits(self):
        literal, distance = dw.dynamic_codes(LETTERS + [(3, 1)])
        for field, value, bits in [("hlit", 30, 5), ("hlit", 31, 5), ("hdist", 30, 10), ("hdist", 31, 10)]:
            with self.subTest(field=field, value=value):
                self.setUp()
                self.lead()
                header = self.dynamic_start(literal, distance, lambda h: h._replace(**{field: value}))
                fields = header.hlit | header.hdist << 5
                self.writer.write(fields & ((1 << bits) - 1), bits)
                self.expect(dse_model.BAD_HEADER)

    def test_field_limits_reached(self):
        literal = dw.huffman_lengths([1] * 286, 15)
        distance = dw.huffman_lengths([1] * 30, 15)
        dw.write_dynamic(self.writer, LETTERS + [(3, 1)], True, literal, distance)
        result = dse_model.inflate(self.writer.finish())
        self.assertEqual(result, dse_model.Inflated(dw.apply_tokens(LETTERS + [(3, 1)]), True, 0))

    def write_until_sequence(self, header):
        dw.write_header(self.writer, header._replace(sequence=[]))

    def test_repeat_without_previous(self):
        literal, distance = dw.dynamic_codes(LETTERS)
        plan = dw.plan_header(literal, distance)
        header = dw.header_from_sequence(plan.hlit + 257, plan.hdist + 1, [(16, 3)] + plan.sequence)
        dw.write_block_start(self.writer, True, 2)
        self.write_until_sequence(header)
        codes = dw.canonical_codes(header.code_lengths)
        self.writer.write_code(codes[16], header.code_lengths[16])
        self.expect(dse_model.BAD_HEADER)

    def test_repeat_past_end(self):
        """Three zeros where two remain; the codes would be valid without the third."""
        literal, distance = dw.dynamic_codes(LETTERS + [(3, 1)])
        sequence = dw.run_length_sequence(literal + distance, repeats=False) + [(17, 0)]
        header = dw.header_from_sequence(len(literal), len(distance) + 2, sequence)
        dw.write_block_start(self.writer, True, 2)
        dw.write_header(self.writer, header)
        self.expect(dse_model.BAD_HEADER)

    def test_code_length_code(self):
        literal, distance = dw.dynamic_codes(LETTERS)
        for lengths in [[1] * 19, [0] * 19, [2] * 3 + [0] * 16, [1] + [0] * 18]:
            with self.subTest(lengths=lengths):
                self.setUp()
                header = self.dynamic_start(literal, distance,
                                            lambda h: h._replace(code_lengths=lengths, hclen=15))
                self.write_until_sequence(header)
                self.expect(dse_model.BAD_HEADER)

    def test_literal_and_distance_codes(self):
        good_literal, good_distance = dw.dynamic_codes(LETTERS + [(3, 1), (4, 9)])
        over = list(good_literal)
        over[max(range(len(over)), key=lambda s: over[s])] -= 1
        under = list(good_literal)
        under[ord("e")] += 1
        no_end = [0] * 257
        no_end[ord("a")] = 1
        no_end[ord("b")] = 1
        for literal, distance in [(over, good_distance), (under, good_distance), (no_end, good_distance),
                                  (good_literal, [1, 1, 1]), (good_literal, [1, 2]),
                                  (good_literal, [0, 2]), (good_literal, [0, 0, 0, 15])]:
            with self.subTest(literal=literal, distance=distance):
                self.setUp()
                self.lead()
                header = self.dynamic_start(literal, distance)
                dw.write_header(self.writer, header)
                self.expect(dse_model.BAD_HEADER)

    def test_allowed_distance_codes(self):
        """No distance codes, and one distance code of length 1, are valid."""
        for tokens in [LETTERS, LETTERS + [(3, 2), (5, 2)]]:
            with self.subTest(tokens=len(tokens)):
                self.setUp()
                dw.write_dynamic(self.writer, tokens, True)
                result = dse_model.inflate(self.writer.finish())
                self.assertEqual(result, dse_model.Inflated(dw.apply_tokens(tokens), True, 0))

    # -----------------------------------------------------------
    # Codes 4 and 5
    # -----------------------------------------------------------

    def test_fixed_symbols_that_do_not_exist(self):
        for tokens in [[Raw("literal", 286)], [Raw("literal", 287)],
                       [Raw("literal", 257), Raw("distance", 30)],
                       [Raw("literal", 270, 3, 2), Raw("distance", 31)]]:
            with self.subTest(tokens=tokens):
                self.setUp()
                self.lead()
                dw.write_fixed(self.writer, list(b"ab") + tokens, True, end=False)
                self.output += 2
                self.expect(dse_model.INVALID_SYMBOL)

    def test_single_distance_code_unused_pattern(self):
        tokens = LETTERS + [(3, 4)]
        dw.write_dynamic(self.writer, tokens + [Raw("literal", 257), dw.raw_bits(1, 1)], True, end=False)
        self.output = len(dw.apply_tokens(tokens))
        self.expect(dse_model.INVALID_SYMBOL)

    def test_distance_without_distance_codes(self):
        literal, _ = dw.dynamic_codes(LETTERS + [(13, 1)])
        dw.write_dynamic(self.writer, LETTERS + [Raw("literal", 266, 1, 1)], True, literal, [0], end=False)
        self.output = len(LETTERS)
        self.expect(dse_model.INVALID_SYMBOL)

    def test_distance_beyond_history(self):
        for tokens in [[(3, 1)], LETTERS + [(3, 44)], LETTERS + [(258, 43), (3, 302)]]:
            with self.subTest(tokens=tokens[-1]):
                self.setUp()
                dw.write_fixed(self.writer, tokens, True, end=False)
                self.output = len(dw.apply_tokens(tokens[:-1]))
                self.expect(dse_model.DISTANCE_TOO_FAR)

    def test_distance_equal_to_history(self):
        tokens = LETTERS + [(3, 43), (258, 46)]
        dw.write_fixed(self.writer, tokens, True)
        result = dse_model.inflate(self.writer.finish())
        self.assertEqual(result, dse_model.Inflated(dw.apply_tokens(tokens), True, 0))


if __name__ == "__main__":
    unittest.main()
