#!/usr/bin/env python3
# -----------------------------------------------------------------
# congestion_map.py  Global-route overflow map of a placed layout
# -----------------------------------------------------------------
"""Draw the router's congestion report over the die and its macros.

Usage: congestion_map.py --def DEF --lef LEF [--lef LEF ..] --report RPT
                         --out PNG [--pixels N] [--tile UM]
"""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy as np

BACKGROUND = (24, 24, 24)
MACRO_FILL = (70, 70, 80)
MACRO_EDGE = (150, 150, 160)
DIE_EDGE = (200, 200, 200)
LEVELS = [(1, (230, 220, 40)), (2, (240, 140, 20)), (3, (230, 30, 30))]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    in_components = False
    pending = ""
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if len(words) < 3 or words[2] not in sizes:
                    continue
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if not match:
                    continue
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = float(match.group(1)) / units
                y = float(match.group(2)) / units
                macros.append((words[1], x, y, x + width, y + height))
    if die is None:
        sys.exit("congestion_map.py: no DIEAREA in " + path)
    return die, macros


def read_report(path):
    cells = []
    congestion = None
    kind = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = "H" if "Horizontal" in line else "V"
            found = re.search(r"congestion:(\d+)", line)
            if found:
                congestion = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                if congestion is None:
                    sys.exit("congestion_map.py: a box without its congestion in " + path)
                cells.append((kind, congestion, *[float(v) for v in found.groups()]))
                congestion = None
    return cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=600)
    parser.add_argument("--tile", type=float, default=20.0)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, macros = read_def(args.def_path, sizes)
    cells = read_report(args.report)

    # Raster of the die, longer side PIXELS
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = args.pixels / max(die_width, die_height)
    width = max(1, int(round(die_width * scale)))
    height = max(1, int(round(die_height * scale)))
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def pixels(x0, y0, x1, y1):
        return (max(0, int((x0 - die[0]) * scale)), max(0, int((y0 - die[1]) * scale)),
                min(width, max(int((x1 - die[0]) * scale), int((x0 - die[0]) * scale) + 1)),
                min(height, max(int((y1 - die[1]) * scale), int((y0 - die[1]) * scale) + 1)))

    for _, x0, y0, x1, y1 in macros:
        a, b, c, d = pixels(x0, y0, x1, y1)
        image[b:d, a:c] = MACRO_FILL
        image[b:d, a] = MACRO_EDGE
        image[b:d, c - 1] = MACRO_EDGE
        image[b, a:c] = MACRO_EDGE
        image[d - 1, a:c] = MACRO_EDGE

    # Overflow per pixel, the worst gcell wins
    worst = np.zeros((height, width), dtype=np.int32)
    for _, congestion, x0, y0, x1, y1 in cells:
        a, b, c, d = pixels(x0, y0, x1, y1)
        worst[b:d, a:c] = np.maximum(worst[b:d, a:c], congestion)
    for level, colour in LEVELS:
        image[worst >= level] = colour

    image[0, :] = DIE_EDGE
    image[-1, :] = DIE_EDGE
    image[:, 0] = DIE_EDGE
    image[:, -1] = DIE_EDGE
    write_png(args.out, image)

    # Overflow by tile, the worst tiles first
    tiles = defaultdict(lambda: [0, 0, 0])
    for kind, congestion, x0, y0, x1, y1 in cells:
        key = (int((x0 - die[0]) // args.tile), int((y0 - die[1]) // args.tile))
        tiles[key][0] += congestion
        tiles[key][1 if kind == "H" else 2] += congestion
    total = sum(congestion for _, congestion, *_ in cells)
    print(f"overflow {total} tracks in {len(cells)} gcells, die {die_width:.2f} x {die_height:.2f} um, "
          f"{len(macros)} macros")
    print(f"{'tile (um)':<24}{'overflow':>9}{'horizontal':>12}{'vertical':>10}")
    for (tx, ty), (sum_all, sum_h, sum_v) in sorted(tiles.items(), key=lambda item: -item[1][0])[:12]:
        corner = f"{die[0] + tx * args.tile:.0f},{die[1] + ty * args.tile:.0f}"
        print(f"{corner:<24}{sum_all:>9}{sum_h:>12}{sum_v:>10}")


if __name__ == "__main__":
    main()
