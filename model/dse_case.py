# ---------------------------------------------------------------
# dse_case.py  Case file layout shared by model and testbench
# ---------------------------------------------------------------

import os
from typing import NamedTuple

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------

FORMAT_VERSION = 1

BEAT_BYTES    = 32
IMAGE_BEATS   = 260
HEADER_WORDS  = 16
RELOAD_SLOTS  = HEADER_WORDS - 5

# Hex digits per line of each file
HEADER_DIGITS = 8
RULE_DIGITS   = 64
BEAT_DIGITS   = 76
REPORT_DIGITS = 16

# Bit positions in a beat word {tuser[11:0], tlast, tkeep[31:0], tdata[255:0]}
KEEP_SHIFT = 256
LAST_SHIFT = 288
USER_SHIFT = 289

FLOW_COUNT = 2048
START_FLAG = 1 << 11

HEADER_NAMES = ["format", "beats", "packets", "reports", "rule images"] + [
    f"reload {index}: packet index" for index in range(1, RELOAD_SLOTS + 1)
]


class Packet(NamedTuple):
    flow: int
    start: bool
    data: bytes


class CaseFormatError(Exception):
    pass


# ---------------------------------------------------------------
# Beats
# ---------------------------------------------------------------

def packet_beats(packet):
    """Return the AXI4-Stream beats of one packet as integers."""
    if not packet.data:
        raise CaseFormatError("a packet carries at least one byte")
    if not 0 <= packet.flow < FLOW_COUNT:
        raise CaseFormatError(f"flow {packet.flow} out of range")
    user = packet.flow | (START_FLAG if packet.start else 0)
    beats = []
    for first in range(0, len(packet.data), BEAT_BYTES):
        piece = packet.data[first:first + BEAT_BYTES]
        last = first + BEAT_BYTES >= len(packet.data)
        keep = (1 << len(piece)) - 1
        word = int.from_bytes(piece, "little")
        word |= keep << KEEP_SHIFT
        word |= int(last) << LAST_SHIFT
        word |= user << USER_SHIFT
        beats.append(word)
    return beats


def packets_from_beats(words):
    """Rebuild packets from beat words and check the stream rules."""
    packets = []
    piece = bytearray()
    user = None
    for index, word in enumerate(words):
        if word >> (USER_SHIFT + 12):
            raise CaseFormatError(f"beat {index}: bits above tuser are set")
        beat_user = word >> USER_SHIFT & 0xFFF
        last = word >> LAST_SHIFT & 1
        keep = word >> KEEP_SHIFT & 0xFFFFFFFF
        count = keep.bit_length()

        # Stream rules
        if keep != (1 << count) - 1 or count == 0:
            raise CaseFormatError(f"beat {index}: tkeep {keep:08x} is not contiguous from bit 0")
        if not last and count != BEAT_BYTES:
            raise CaseFormatError(f"beat {index}: tkeep not all ones before tlast")
        if user is not None and beat_user != user:
            raise CaseFormatError(f"beat {index}: tuser changes inside a packet")
        data = (word & ((1 << 256) - 1)).to_bytes(BEAT_BYTES, "little")
        if any(data[count:]):
            raise CaseFormatError(f"beat {index}: data outside tkeep is not zero")

        user = beat_user
        piece += data[:count]
        if last:
            packets.append(Packet(user & (FLOW_COUNT - 1), bool(user & START_FLAG), bytes(piece)))
            piece = bytearray()
            user = None
    if user is not None:
        raise CaseFormatError("the last packet has no tlast")
    return packets


# ---------------------------------------------------------------
# Hex files
# ---------------------------------------------------------------

def write_hex(path, words, digits, comments, labels=None):
    """Write one word per line, as $readmemh reads it, after comment lines."""
    with open(path, "w") as handle:
        for comment in comments:
            handle.write(f"// {comment}\n")
        for index, word in enumerate(words):
            if word >> (4 * digits):
                raise CaseFormatError(f"{path}: word {index} does not fit {digits} digits")
            line = f"{word:0{digits}x}"
            if labels:
                line += f"  // {labels[index]}"
            handle.write(line + "\n")


def read_hex(path):
    """Read a file written by write_hex; comments and blank lines are skipped."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise CaseFormatError(f"{path}:{number}: not one hex word: {text!r}") from None
    return words


# ---------------------------------------------------------------
# Case directories
# ---------------------------------------------------------------

class Case:
    """One testbench case: rule images, reload points, packets and reports."""

    def __init__(self, name, images, packets, reloads=(), reports=()):
        self.name = name
        self.images = [list(image) for image in images]
        self.packets = list(packets)
        self.reloads = list(reloads)
        self.reports = list(reports)
        if not self.images or any(len(image) != IMAGE_BEATS for image in self.images):
            raise CaseFormatError(f"{name}: every rule image has {IMAGE_BEATS} beats")
        if len(self.reloads) != len(self.images) - 1 or len(self.reloads) > RELOAD_SLOTS:
            raise CaseFormatError(f"{name}: one reload point for each image after the first")
        if self.reloads != sorted(self.reloads) or any(not 0 < p < len(self.packets) for p in self.reloads):
            raise CaseFormatError(f"{name}: reload points must be ascending packet indices after the first")

    def beats(self):
        return [word for packet in self.packets for word in packet_beats(packet)]

    def header(self, beat_count):
        words = [FORMAT_VERSION, beat_count, len(self.packets), len(self.reports), len(self.images)]
        words += self.reloads + [0] * (RELOAD_SLOTS - len(self.reloads))
        return words

    def write(self, directory, generator, description):
        os.makedirs(directory, exist_ok=True)
        beats = self.beats()
        notice = f"Generated by {generator}; do not edit."
        about = f"Case {self.name}: {description}"
        write_hex(os.path.join(directory, "header.hex"), self.header(len(beats)), HEADER_DIGITS,
                  [notice, about], HEADER_NAMES)
        write_hex(os.path.join(directory, "rules.hex"), [w for image in self.images for w in image],
                  RULE_DIGITS, [notice, about])
        write_hex(os.path.join(directory, "beats.hex"), beats, BEAT_DIGITS, [notice, about])
        write_hex(os.path.join(directory, "reports.hex"), self.reports, REPORT_DIGITS, [notice, about])

    @classmethod
    def read(cls, directory):
        name = os.path.basename(os.path.normpath(directory))
        header = read_hex(os.path.join(directory, "header.hex"))
        rules = read_hex(os.path.join(directory, "rules.hex"))
        beats = read_hex(os.path.join(directory, "beats.hex"))
        reports = read_hex(os.path.join(directory, "reports.hex"))

        # Header against file contents
        if len(header) != HEADER_WORDS or header[0] != FORMAT_VERSION:
            raise CaseFormatError(f"{name}: header is not format {FORMAT_VERSION}")
        image_count = header[4]
        if header[1] != len(beats) or header[3] != len(reports) or len(rules) != image_count * IMAGE_BEATS:
            raise CaseFormatError(f"{name}: header counts do not match the files")
        packets = packets_from_beats(beats)
        if len(packets) != header[2]:
            raise CaseFormatError(f"{name}: header packet count {header[2]} but {len(packets)} packets")

        images = [rules[i * IMAGE_BEATS:(i + 1) * IMAGE_BEATS] for i in range(image_count)]
        return cls(name, images, packets, header[5:5 + image_count - 1], reports)
