# ---------------------------------------------------------------
# test_inflate.py  Model inflater against zlib and typed vectors
# ---------------------------------------------------------------

import os
import random
import sys
import unittest
import zlib

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import deflate_writer as dw  # noqa: E402
import dse_model  # noqa: E402


def zlib_raw(data, level, strategy=zlib.Z_DEFAULT_STRATEGY, memory=8, flushes=()):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, memory, strategy)
    output = bytearray()
    start = 0
    for offset, mode in flushes:
        output += compressor.compress(data[start:offset]) + compressor.flush(mode)
        start = offset
    return bytes(output + compressor.compress(data[start:]) + compressor.flush())


def sample(rng, size):
    kind = rng.randrange(4)
    if kind == 0:
        return bytes(rng.randrange(256) for _ in range(size))
    if kind == 1:
        return bytes(rng.choice(b"abcdefgh \n") for _ in range(size))
    if kind == 2:
        return bytes([rng.randrange(256)]) * size
    words = [bytes(rng.choice(b"abcdefghijklmnop") for _ in range(rng.randrange(1, 9))) for _ in range(50)]
    output = bytearray()
    while len(output) < size:
        output += rng.choice(words) + b" "
    return bytes(output[:size])


def feed_pieces(data, sizes):
    output = bytearray()
    inflater = dse_model.Inflater(lambda byte, offset: output.append(byte))
    start = 0
    for size in sizes:
        inflater.feed(data[start:start + size])
        start += size
    inflater.feed(data[start:])
    return bytes(output), inflater


class TypedVectors(unittest.TestCase):
    """Streams typed in from RFC 1951 framing and zlib output."""

    def check(self, stream, expected):
        result = dse_model.inflate(stream)
        self.assertEqual(result, dse_model.Inflated(expected, True, 0))

    def test_vectors(self):
        self.check(b"\x03\x00", b"")
        self.check(b"\x01\x00\x00\xff\xff", b"")
        self.check(b"\x01\x03\x00\xfc\xffabc", b"abc")
        self.check(b"K\x04\x00", b"a")
        self.check(b"KL\x84\x01\x00", b"a" * 10)
        self.check(b"KLJN\x04#\x00", b"abcabcabc")

    def test_unfinished_stream(self):
        result = dse_model.inflate(b"\x01\x03\x00\xfc\xffab")
        self.assertEqual(result, dse_model.Inflated(b"ab", False, 0))


class AgainstZlib(unittest.TestCase):

    def test_zlib_streams(self):
        rng = random.Random(1)
        strategies = [zlib.Z_DEFAULT_STRATEGY, zlib.Z_FILTERED, zlib.Z_HUFFMAN_ONLY, zlib.Z_RLE, zlib.Z_FIXED]
        for trial in range(300):
            data = sample(rng, rng.choice([0, 1, 5, 100, 1000, 5000, 40000]))
            flushes = []
            if data and rng.random() < 0.3:
                offsets = sorted(rng.randrange(len(data)) for _ in range(3))
                flushes = [(offset, rng.choice([zlib.Z_SYNC_FLUSH, zlib.Z_FULL_FLUSH])) for offset in offsets]
            stream = zlib_raw(data, rng.randrange(10), rng.choice(strategies), rng.randint(1, 9), flushes)
            with self.subTest(trial=trial, size=len(data)):
                self.assertEqual(dse_model.inflate(stream), dse_model.Inflated(data, True, 0))

    def test_encoder_streams(self):
        """Streams of the case encoder inflate alike in zlib and in the model."""
        rng = random.Random(2)
        for trial in range(60):
            writer = dw.BitWriter()
            output = bytearray()
            blocks = rng.randrange(1, 6)
            for index in range(blocks):
                data = sample(rng, rng.randrange(0, 6000))
                final = index == blocks - 1
                kind = rng.randrange(3)
                if kind == 0:
                    dw.write_stored(writer, data, final)
                elif kind == 1:
                    dw.write_fixed(writer, dw.find_matches(data, output[-32768:]), final)
                else:
                    dw.write_dynamic(writer, dw.find_matches(data, output[-32768:]), final,
                                     repeats=rng.random() < 0.7)
                output += data
            stream = writer.finish()
            with self.subTest(trial=trial):
                self.assertEqual(zlib.decompressobj(-15).decompress(stream), bytes(output))
                self.assertEqual(dse_model.inflate(stream), dse_model.Inflated(bytes(output), True, 0))


class Pieces(unittest.TestCase):

    def test_any_split(self):
        rng = random.Random(3)
        for trial in range(40):
            data = sample(rng, rng.randrange(1, 3000))
            stream = zlib_raw(data, rng.randrange(10))
            sizes = [1] * 40 if trial % 4 == 0 else [rng.randrange(1, 50) for _ in range(len(stream) // 10)]
            output, inflater = feed_pieces(stream, sizes)
            with self.subTest(trial=trial):
                self.assertEqual(output, data)
                self.assertTrue(inflater.ended)

    def test_literals_leave_with_their_last_bit(self):
        """After each byte, every literal whose code has fully arrived has been inflated."""
        rng = random.Random(4)
        tokens = [rng.randrange(256) for _ in range(300)]
        writer = dw.BitWriter()
        dw.write_fixed(writer, tokens, True)
        stream = writer.finish()
        ends = [end for _, end, label in writer.spans if label == "literal"]
        output = bytearray()
        inflater = dse_model.Inflater(lambda byte, offset: output.append(byte))
        for count in range(1, len(stream) + 1):
            inflater.feed(stream[count - 1:count])
            self.assertEqual(len(output), sum(1 for end in ends if end <= 8 * count))
        self.assertTrue(inflater.ended)


if __name__ == "__main__":
    unittest.main()
