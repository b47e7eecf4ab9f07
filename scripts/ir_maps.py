#!/usr/bin/env python3
# -----------------------------------------------------------------
# ir_maps.py  Static drop maps of each supply net
# -----------------------------------------------------------------
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# -----------------------------------------------------------------
# PNG
# -----------------------------------------------------------------
def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Blue through green and yellow to red
COLOURS = np.array([[49, 54, 149], [69, 117, 180], [116, 173, 209], [171, 217, 233],
                    [254, 224, 144], [253, 174, 97], [244, 109, 67], [215, 48, 39]], dtype=float)


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(COLOURS) - 1)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[high] * weight).astype(np.uint8)


# Digits and the few letters of the scale, 3 x 5 pixels each
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010",
}


def draw_text(pixels, text, left, top, scale=2):
    for index, character in enumerate(text):
        glyph = GLYPHS[character]
        for bit, value in enumerate(glyph):
            if value == "1":
                row = top + (bit // 3) * scale
                column = left + (index * 4 + bit % 3) * scale
                pixels[row:row + scale, column:column + scale] = 255


# -----------------------------------------------------------------
# Reading a voltage file
# -----------------------------------------------------------------
# Columns are found by name: x, y and voltage, and the layer where given
def column(header, *names):
    lowered = [name.strip().lower() for name in header]
    for wanted in names:
        for index, name in enumerate(lowered):
            if name == wanted or name.startswith(wanted + " ") or name.startswith(wanted + "_"):
                return index
    return None


def read_voltages(path):
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise ValueError("empty file")
        x_column = column(header, "x", "x location", "x_um")
        y_column = column(header, "y", "y location", "y_um")
        v_column = column(header, "voltage", "v", "volts")
        if None in (x_column, y_column, v_column):
            raise ValueError(f"no x, y and voltage columns in header {header}")
        points = [(float(row[x_column]), float(row[y_column]), float(row[v_column]))
                  for row in reader if row]
    if not points:
        raise ValueError("no nodes")
    return np.array(points)


# -----------------------------------------------------------------
# Map
# -----------------------------------------------------------------
# Each pixel shows the largest drop of the nodes inside it; a ground net's
# drop is its rise above 0 V
def drop_map(points, supply, ground, size):
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drops = volts if ground else supply - volts
    span_x = max(x.max() - x.min(), 1e-9)
    span_y = max(y.max() - y.min(), 1e-9)
    scale = size / max(span_x, span_y)
    width = max(int(round(span_x * scale)), 60)
    height = max(int(round(span_y * scale)), 1)
    columns = np.minimum(((x - x.min()) / span_x * (width - 1)).round().astype(int), width - 1)
    rows = np.minimum(((y.max() - y) / span_y * (height - 1)).round().astype(int), height - 1)
    grid = np.full((height, width), -np.inf)
    np.maximum.at(grid, (rows, columns), drops)

    # Pixels between rails take their neighbours' largest drop
    for _ in range(3):
        empty = ~np.isfinite(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-np.inf)
        around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = around[empty]
    return grid, drops


def picture(grid, worst, path):
    height, width = grid.shape
    bar = 30
    pixels = np.full((height + bar, width, 3), 40, dtype=np.uint8)
    filled = np.isfinite(grid)
    scale = worst if worst > 0 else 1.0
    pixels[:height][filled] = colour(grid[filled] / scale)

    # Scale bar from 0 to the worst drop
    ramp = colour(np.linspace(0.0, 1.0, width - 20))
    pixels[height + 4:height + 12, 10:width - 10] = ramp[None, :, :]
    draw_text(pixels, "0", 10, height + 16)
    label = f"{worst * 1000:.1f} mV"
    draw_text(pixels, label, width - 10 - len(label) * 8, height + 16)
    write_png(path, pixels)


# -----------------------------------------------------------------
# Main
# -----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Static drop maps from sign-off's voltage files")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="NET:power or NET:ground")
    parser.add_argument("--supply", type=float, default=0.70, help="supply in V at the power corner")
    parser.add_argument("--out", default="doc/images")
    parser.add_argument("--size", type=int, default=320, help="pixels along the longer side")
    arguments = parser.parse_args()

    failures = 0
    for entry in arguments.nets:
        net, _, kind = entry.partition(":")
        path = Path(arguments.ir) / f"{net}.voltage.csv"
        name = f"ir_maps {arguments.level} {net}"
        try:
            points = read_voltages(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {path}: {error}")
            failures += 1
            continue
        grid, drops = drop_map(points, arguments.supply, kind == "ground", arguments.size)
        worst = float(drops.max())
        image = Path(arguments.out) / f"ir_{arguments.level}_{net}.png"
        image.parent.mkdir(parents=True, exist_ok=True)
        picture(grid, worst, image)
        print(f"PASS {name}: worst drop {worst * 1000:.2f} mV "
              f"({100 * worst / arguments.supply:.2f}% of {arguments.supply:.2f} V) "
              f"over {len(drops)} nodes, map {image}")

    print(f"ir_maps {arguments.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
