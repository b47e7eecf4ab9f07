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
    "A": "010101111101101", "D": "110101101101110", "E": "111100110100111",
    "L": "100100100100111", "N": "110101101101101", "S": "011100010001110",
    "_": "000000000000111",
}


def draw_text(pixels, text, left, top, scale=2):
    for index, character in enumerate(text):
        glyph = GLYPHS[character]
        for bit, value in enumerate(glyph):
            if value == "1":
                row = top + (bit // 3) * scale
                column = left + (index * 4 + bit % 3) * scale
                pixels[row:row + scale, column:column + scale] = 255


# White cross with a dark edge, so that it shows on every colour
def draw_marker(pixels, row, column, reach=6):
    height, width, _ = pixels.shape
    for colour, thickness in (((0, 0, 0), 1), ((255, 255, 255), 0)):
        top, bottom = max(row - reach, 0), min(row + reach + 1, height)
        left, right = max(column - reach, 0), min(column + reach + 1, width)
        pixels[top:bottom, max(column - thickness, 0):column + thickness + 1] = colour
        pixels[max(row - thickness, 0):row + thickness + 1, left:right] = colour


# -----------------------------------------------------------------
# Reading a voltage file
# -----------------------------------------------------------------
# Columns are found by name: x, y and voltage, and the instance and layer
# where given. Each row is an instance's supply pin at the instance's
# origin.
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
        instance_column = column(header, "instance")
        layer_column = column(header, "layer")
        if None in (x_column, y_column, v_column):
            raise ValueError(f"no x, y and voltage columns in header {header}")
        points, names = [], []
        for row in reader:
            if row:
                points.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
                instance = row[instance_column].replace("\\", "").strip() if instance_column is not None else ""
                layer = row[layer_column].strip() if layer_column is not None else ""
                names.append((instance, layer))
    if not points:
        raise ValueError("no nodes")
    return np.array(points), names


# Die and lane boxes of the top, from the bump sites that bump_plan.tcl
# wrote
def read_outline(path):
    die, lanes = None, {}
    with Path(path).open(newline="") as handle:
        for row in csv.reader(handle):
            if row and row[0] == "die":
                die = (float(row[1]), float(row[2]))
            elif row and row[0] == "lane":
                lanes[row[1]] = tuple(map(float, row[2:6]))
    if die is None:
        raise ValueError("no die")
    return die, lanes


# -----------------------------------------------------------------
# Map
# -----------------------------------------------------------------
# Each pixel shows the largest drop of the nodes inside it; a ground net's
# drop is its rise above 0 V. At the top a lane is one instance, so its
# pin's drop fills its box.
def drop_map(points, names, supply, ground, size, outline=None):
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]
    drops = volts if ground else supply - volts
    if outline:
        (die_width, die_height), lanes = outline
        left, bottom, right, top = 0.0, 0.0, die_width, die_height
    else:
        lanes = {}
        left, bottom, right, top = x.min(), y.min(), x.max(), y.max()
    span_x = max(right - left, 1e-9)
    span_y = max(top - bottom, 1e-9)
    scale = size / max(span_x, span_y)
    width = max(int(round(span_x * scale)), 60)
    height = max(int(round(span_y * scale)), 1)
    to_column = lambda value: int(np.clip(round((value - left) / span_x * (width - 1)), 0, width - 1))
    to_row = lambda value: int(np.clip(round((top - value) / span_y * (height - 1)), 0, height - 1))

    in_lane = np.array([instance in lanes for instance, _ in names])
    columns = np.clip(((x - left) / span_x * (width - 1)).round().astype(int), 0, width - 1)
    rows = np.clip(((top - y) / span_y * (height - 1)).round().astype(int), 0, height - 1)
    grid = np.full((height, width), -np.inf)
    np.maximum.at(grid, (rows[~in_lane], columns[~in_lane]), drops[~in_lane])

    # Pixels between rails take their neighbours' largest drop
    for _ in range(3):
        empty = ~np.isfinite(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-np.inf)
        around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = around[empty]

    boxes = {}
    for index in np.flatnonzero(in_lane):
        x_min, y_min, x_max, y_max = lanes[names[index][0]]
        box = (to_row(y_max), to_row(y_min) + 1, to_column(x_min), to_column(x_max) + 1)
        boxes[index] = box
        grid[box[0]:box[1], box[2]:box[3]] = drops[index]

    worst = int(np.argmax(drops))
    if worst in boxes:
        top_row, bottom_row, left_column, right_column = boxes[worst]
        spot = ((top_row + bottom_row) // 2, (left_column + right_column) // 2)
    else:
        spot = (rows[worst], columns[worst])
    return grid, drops, spot


def picture(grid, worst, spot, path):
    height, width = grid.shape
    bar = 30
    pixels = np.full((height + bar, width, 3), 40, dtype=np.uint8)
    filled = np.isfinite(grid)
    scale = worst if worst > 0 else 1.0
    pixels[:height][filled] = colour(grid[filled] / scale)
    draw_marker(pixels[:height], *spot)

    # Scale bar from 0 to the worst drop
    ramp = colour(np.linspace(0.0, 1.0, width - 20))
    pixels[height + 4:height + 12, 10:width - 10] = ramp[None, :, :]
    draw_text(pixels, "0", 10, height + 16)
    label = f"{worst * 1000:.1f} mV"
    draw_text(pixels, label, width - 10 - len(label) * 8, height + 16)
    write_png(path, pixels)


# -----------------------------------------------------------------
# Bump plan
# -----------------------------------------------------------------
RAILS = {"VDD": (215, 48, 39), "VDD_LANE": (253, 174, 97), "VSS": (69, 117, 180)}


def read_bumps(path):
    die, pad, lanes, bumps = None, None, [], []
    with path.open(newline="") as handle:
        for row in csv.reader(handle):
            if not row:
                continue
            if row[0] == "die":
                die, pad = (float(row[1]), float(row[2])), float(row[3])
            elif row[0] == "lane":
                lanes.append((row[1], *map(float, row[2:6])))
            elif row[0] == "bump":
                bumps.append((int(row[1]), int(row[2]), float(row[3]), float(row[4]), row[5], int(row[6])))
    if die is None or not bumps:
        raise ValueError("no die or no bumps")
    return die, pad, lanes, bumps


# Die, lanes and each bump's pad in the colour of its rail; a pad with no
# strap of its rail under it is drawn as an outline
def bump_picture(die, lanes, bumps, pad, path, size):
    scale = size / max(die)
    width, height = int(round(die[0] * scale)) + 1, int(round(die[1] * scale)) + 1
    legend = 24
    pixels = np.full((height + legend, width, 3), 40, dtype=np.uint8)
    pixels[:height] = 90
    to_row = lambda y: int(round((die[1] - y) * scale))
    to_column = lambda x: int(round(x * scale))
    for _, x_min, y_min, x_max, y_max in lanes:
        pixels[to_row(y_max):to_row(y_min), to_column(x_min):to_column(x_max)] = 60
    half = pad / 2.0
    for _, _, x, y, net, straps in bumps:
        top, bottom = max(to_row(y + half), 0), min(to_row(y - half), height)
        left, right = max(to_column(x - half), 0), min(to_column(x + half), width)
        if straps:
            pixels[top:bottom, left:right] = RAILS[net]
        else:
            for edge in (pixels[top:top + 2, left:right], pixels[bottom - 2:bottom, left:right],
                         pixels[top:bottom, left:left + 2], pixels[top:bottom, right - 2:right]):
                edge[...] = RAILS[net]

    column = 10
    for net, rail in RAILS.items():
        pixels[height + 7:height + 17, column:column + 10] = rail
        draw_text(pixels, net, column + 14, height + 7)
        column += 14 + len(net) * 8 + 16
    write_png(path, pixels)


def bump_plan(arguments):
    path = Path(arguments.bumps)
    try:
        die, pad, lanes, bumps = read_bumps(path)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL bump_plan: {path}: {error}")
        return 1
    image = Path(arguments.out) / "bump_plan.png"
    image.parent.mkdir(parents=True, exist_ok=True)
    bump_picture(die, lanes, bumps, pad, image, arguments.bump_size)

    lines = [f"Bump plan of dse_top from {arguments.source}, a die of {die[0]:.2f} x {die[1]:.2f} um",
             f"with pads of {pad:g} um. The column straps counts the M9 straps of the bump's rail under",
             "its pad, and a bump with none feeds nothing.", ""]
    for net in RAILS:
        own = [bump for bump in bumps if bump[4] == net]
        fed = [bump for bump in own if bump[5]]
        lines.append(f"{net:<9} {len(own):3d} bumps, {len(fed):3d} over straps of their rail")
    lines += ["", f"{'column':>6} {'row':>4} {'x (um)':>9} {'y (um)':>9}  {'rail':<9} {'straps':>6}"]
    for column_index, row, x, y, net, straps in sorted(bumps, key=lambda bump: (-bump[3], bump[2])):
        lines.append(f"{column_index:6d} {row:4d} {x:9.2f} {y:9.2f}  {net:<9} {straps:6d}")
    text = Path(arguments.out) / "bump_plan.txt"
    text.write_text("\n".join(lines) + "\n")
    print(f"PASS bump_plan: {len(bumps)} bumps, picture {image}, table {text}")
    return 0


# -----------------------------------------------------------------
# Main
# -----------------------------------------------------------------
def drop_maps(arguments):
    failures = 0
    lines = [f"Static drop of {arguments.level} from {arguments.ir} at {arguments.supply:.2f} V.",
             "A ground net's drop is its rise above 0 V. Each row of the voltage file is an instance's",
             "supply pin at the instance's origin; the worst one is marked on each map.", "",
             f"{'net':<9} {'worst drop':>10} {'of supply':>9}  {'x (um)':>9} {'y (um)':>9}  {'layer':<6} {'pins':>8}  instance"]
    for entry in arguments.nets:
        net, _, kind = entry.partition(":")
        path = Path(arguments.ir) / f"{net}.voltage.csv"
        name = f"ir_maps {arguments.level} {net}"
        try:
            points, names = read_voltages(path)
            outline = read_outline(arguments.outline) if arguments.outline else None
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL {name}: {path}: {error}")
            failures += 1
            continue
        grid, drops, spot = drop_map(points, names, arguments.supply, kind == "ground", arguments.size, outline)
        index = int(np.argmax(drops))
        worst = float(drops[index])
        x, y = points[index, 0], points[index, 1]
        instance, layer = names[index]
        image = Path(arguments.out) / f"ir_{arguments.level}_{net}.png"
        image.parent.mkdir(parents=True, exist_ok=True)
        picture(grid, worst, spot, image)
        share = 100 * worst / arguments.supply
        lines.append(f"{net:<9} {worst * 1000:7.2f} mV {share:8.2f}%  {x:9.2f} {y:9.2f}  {layer or '-':<6} {len(drops):8d}  {instance or '-'}")
        print(f"PASS {name}: worst drop {worst * 1000:.2f} mV ({share:.2f}% of {arguments.supply:.2f} V) "
              f"at {instance or 'a node'} ({x:.2f}, {y:.2f}) um over {len(drops)} pins, map {image}")

    if not failures:
        text = Path(arguments.out) / f"ir_{arguments.level}.txt"
        text.write_text("\n".join(lines) + "\n")
    print(f"ir_maps {arguments.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Static drop maps from sign-off's voltage files, and the bump plan")
    parser.add_argument("--ir", help="sign-off's ir folder of one level")
    parser.add_argument("--level")
    parser.add_argument("--nets", nargs="+", help="NET:power or NET:ground")
    parser.add_argument("--supply", type=float, default=0.70, help="supply in V at the power corner")
    parser.add_argument("--outline", help="die and lane boxes (the bump sites that bump_plan.tcl wrote) for the top's maps")
    parser.add_argument("--bumps", help="the bump sites that bump_plan.tcl wrote, for the bump plan")
    parser.add_argument("--source", default="the final layout", help="where the bump sites came from, for the table")
    parser.add_argument("--bump-size", type=int, default=480, help="pixels along the die's longer side")
    parser.add_argument("--out", default="doc/images")
    parser.add_argument("--size", type=int, default=320, help="pixels along the longer side")
    arguments = parser.parse_args()

    if arguments.bumps:
        return bump_plan(arguments)
    if not (arguments.ir and arguments.level and arguments.nets):
        parser.error("--ir, --level and --nets are needed for the maps")
    return drop_maps(arguments)


if __name__ == "__main__":
    sys.exit(main())
