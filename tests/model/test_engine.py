# ---------------------------------------------------------------
# test_engine.py  Packets, reports, automaton and rule loads
# ---------------------------------------------------------------

import os
import random
import sys
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import deflate_writer as dw  # noqa: E402
import dse_model  # noqa: E402
import rule_images  # noqa: E402
from dse_case import Packet  # noqa: E402
from dse_model import DATA_AFTER_END, MATCH, STREAM_END, STREAM_ERROR, Report  # noqa: E402


def fixed_stream(data, final=True):
    writer = dw.BitWriter()
    dw.write_fixed(writer, dw.find_matches(data), final)
    return writer.finish()


def scan_engine():
    return dse_model.Engine(rule_images.pattern_image(rule_images.SCAN_PATTERNS))


class ReportWord(unittest.TestCase):

    def test_layout(self):
        self.assertEqual(Report(MATCH, 2047, 255, (1 << 40) - 1).word, 0x3FFCFFFFFFFFFFFF)
        self.assertEqual(Report(STREAM_END, 1, 0, 5).word, 0x4004000000000005)
        self.assertEqual(Report(STREAM_ERROR, 0, 6, 0).word, 0x6000060000000000)
        self.assertEqual(Report.from_word(0x6000060000000000), Report(STREAM_ERROR, 0, 6, 0))

    def test_compare_masks_lane_and_ignores_flow_order(self):
        expected = [Report(MATCH, 1, 2, 3).word, Report(MATCH, 2, 2, 3).word, Report(STREAM_END, 1, 0, 9).word]
        hardware = [expected[1] | 2 << 48, expected[0] | 3 << 48, expected[2] | 1 << 48]
        self.assertEqual(dse_model.compare_reports(expected, hardware), [])
        swapped = [expected[2], expected[0], expected[1]]
        self.assertEqual(len(dse_model.compare_reports(expected, swapped)), 1)
        self.assertEqual(len(dse_model.compare_reports(expected, expected[:2])), 1)


class RuleImageLayout(unittest.TestCase):

    def test_hand_built_image(self):
        """Beats written from the bit positions of the rule image definition."""
        beats = [0] * 260
        beats[5] = (0x42 << 8 | 0x07) << (16 * 3)
        beats[7] = 0x0105 << (16 * 15)
        beats[256 + 0x41 // 64] |= 3 << (4 * (0x41 % 64))
        beats[256 + 0xFF // 64] |= 15 << (4 * (0xFF % 64))
        image = dse_model.RuleImage(beats)
        self.assertEqual(image.classes[0x41], 3)
        self.assertEqual(image.classes[0xFF], 15)
        self.assertEqual(image.classes[0x42], 0)
        self.assertEqual(image.step(5, 0x41), (7, 0x42))
        self.assertEqual(image.step(7, 0xFF), (5, 1))
        self.assertEqual(image.step(5, 0x42), (0, 0))

    def test_tables_round_trip(self):
        rng = random.Random(5)
        image = rule_images.random_image(rng, 0.1)
        rows = [[(entry & 0xFF, entry >> 8) for entry in row] for row in image.rows]
        self.assertEqual(dse_model.RuleImage.from_tables(rows, image.classes).beats, image.beats)

    def test_pattern_image_finds_every_occurrence(self):
        image = rule_images.pattern_image(rule_images.SCAN_PATTERNS)
        rng = random.Random(6)
        pieces = [b"attack", b"GET /", b"\x90" * 5, b"passwd", b"atta", b"GET", b"pass", b"x", b" ", b"a", b"\x90"]
        for trial in range(100):
            data = b"".join(rng.choice(pieces) for _ in range(60))
            state = 0
            found = []
            for offset, byte in enumerate(data):
                state, match_id = image.step(state, byte)
                if match_id:
                    found.append((offset, match_id))
            expected = sorted((start + len(pattern) - 1, match_id)
                              for pattern, match_id in rule_images.SCAN_PATTERNS
                              for start in range(len(data)) if data.startswith(pattern, start))
            self.assertEqual(found, expected)


class Packets(unittest.TestCase):

    def test_matches_then_end(self):
        engine = scan_engine()
        reports = engine.packet(9, True, fixed_stream(b"an attack on passwd"))
        self.assertEqual(reports, [Report(MATCH, 9, 1, 8), Report(MATCH, 9, 4, 18), Report(STREAM_END, 9, 0, 19)])

    def test_split_anywhere_gives_the_same_reports(self):
        stream = fixed_stream(b"GET /passwd attack " * 40)
        whole = scan_engine().packet(3, True, stream)
        for size in [1, 2, 3, 7, 31, 32, 33]:
            engine = scan_engine()
            reports = []
            for start in range(0, len(stream), size):
                reports += engine.packet(3, start == 0, stream[start:start + size])
            self.assertEqual(reports, whole)

    def test_data_after_end(self):
        engine = scan_engine()
        self.assertEqual(engine.packet(4, False, b"\x03\x00"), [Report(STREAM_ERROR, 4, DATA_AFTER_END, 0)])
        self.assertEqual(engine.packet(4, True, fixed_stream(b"abc") + b"\xff\xff"), [Report(STREAM_END, 4, 0, 3)])
        self.assertEqual(engine.packet(4, False, b"\x03\x00"), [Report(STREAM_ERROR, 4, DATA_AFTER_END, 3)])
        self.assertEqual(engine.packet(4, False, fixed_stream(b"x")), [Report(STREAM_ERROR, 4, DATA_AFTER_END, 3)])

    def test_data_after_error(self):
        engine = scan_engine()
        writer = dw.BitWriter()
        dw.write_fixed(writer, list(b"abcde"), False)
        dw.write_block_start(writer, True, 3)
        stream = writer.finish()
        self.assertEqual(engine.packet(5, True, stream), [Report(STREAM_ERROR, 5, 1, 5)])
        self.assertEqual(engine.packet(5, False, b"\x00"), [Report(STREAM_ERROR, 5, DATA_AFTER_END, 5)])

    def test_start_abandons_the_open_stream(self):
        engine = scan_engine()
        first = fixed_stream(b"xyz atta" + bytes(range(100)))
        self.assertEqual(engine.packet(6, True, first[:9]), [])
        second = fixed_stream(b"ck")
        self.assertEqual(engine.packet(6, True, second), [Report(STREAM_END, 6, 0, 2)])

        # History is empty after a start
        writer = dw.BitWriter()
        dw.write_fixed(writer, [(3, 1)], True)
        self.assertEqual(engine.packet(6, True, writer.finish()), [Report(STREAM_ERROR, 6, 5, 0)])

    def test_flows_are_independent(self):
        engine = scan_engine()
        writer = dw.BitWriter()
        dw.write_fixed(writer, list(b"..atta"), False)
        cut = writer.position // 8
        dw.write_fixed(writer, list(b"ck"), True)
        stream = writer.finish()
        self.assertEqual(engine.packet(1, True, stream[:cut]), [])
        self.assertEqual(engine.packet(2, True, fixed_stream(b"ck")), [Report(STREAM_END, 2, 0, 2)])
        self.assertEqual(engine.packet(1, False, stream[cut:]), [Report(MATCH, 1, 1, 7), Report(STREAM_END, 1, 0, 8)])

    def test_rule_load_between_packets(self):
        old = rule_images.pattern_image([(b"xy", 1)])
        new = rule_images.pattern_image([(b"bc", 2)])
        engine = dse_model.Engine(old)
        writer = dw.BitWriter()
        dw.write_stored(writer, b"xyx", False)
        dw.write_stored(writer, b"cbc", True)
        stream = writer.finish()
        cut = 8
        self.assertEqual(engine.packet(7, True, stream[:cut]), [Report(MATCH, 7, 1, 1)])
        engine.load_rules(new)

        # Old state 1 ("x" seen) would mean "b" seen in the new image
        self.assertEqual(engine.packet(7, False, stream[cut:]), [Report(MATCH, 7, 2, 5), Report(STREAM_END, 7, 0, 6)])

    def test_run_case_applies_reloads_before_packets(self):
        old = rule_images.pattern_image([(b"ab", 1)])
        new = rule_images.pattern_image([(b"ab", 9)])
        packets = [Packet(1, True, fixed_stream(b"ab")), Packet(2, True, fixed_stream(b"ab"))]
        reports = dse_model.run_case([old.beats, new.beats], packets, [1])
        self.assertEqual([r.code for r in reports if r.kind == MATCH], [1, 9])


if __name__ == "__main__":
    unittest.main()
