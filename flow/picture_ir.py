#!/usr/bin/env python3
# ============================================================================
# picture_ir.py : static drop map of one rail
# ============================================================================

import argparse
import csv
import math
import re
import struct
import sys
import zlib

SCALE = 4
TEXT = 2
MARGIN = 12
BAR = 20
TICK = 6

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# 5 x 7 glyphs, one string a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    " ": ["00000"] * 7,
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}
GLYPH_WIDTH, GLYPH_HEIGHT = 5, 7


def fail(message, status=2):
    print(f"picture_ir: ERROR {message}", file=sys.stderr)
    sys.exit(status)


def read_bumps(path, net):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"sources\.{net}\s*=\s*\[(.*?)\n\]", text, re.S)
    if not match:
        fail(f"{path} gives no sources for {net}")
    return [(float(x), float(y)) for x, y in re.findall(r'\["M9",\s*([\d.]+),\s*([\d.]+)\]', match.group(1))]


# red for the worst drop, through yellow and green to blue for none
def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def text_width(text):
    return len(text) * (GLYPH_WIDTH + 1) * TEXT - TEXT


def draw_text(pixels, x, y, text):
    for character in text:
        if character not in GLYPHS:
            fail(f"no glyph for '{character}' in '{text}'")
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(TEXT):
                        for dx in range(TEXT):
                            pixels[y + row * TEXT + dy][x + column * TEXT + dx] = BLACK
        x += (GLYPH_WIDTH + 1) * TEXT


# Round steps of 1, 2 or 5 times a power of ten, four to eight of them
# below the worst drop.
def ticks(worst):
    power = 10 ** math.floor(math.log10(worst))
    for factor in (0.1, 0.2, 0.5, 1, 2, 5):
        step = factor * power
        if worst / step <= 8:
            break
    decimals = max(0, -math.floor(math.log10(step) + 1e-9))
    count = int(math.floor(worst / step + 1e-9))
    return [i * step for i in range(count + 1)], decimals


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("--voltage", required=True, help="sign-off's ir/NET.voltage.csv")
parser.add_argument("--bumps", required=True, help="bump list of the grid (signoff/ste1024.bumps.toml)")
parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# worst drop in each square micron
columns, lines = int(args.width) + 1, int(args.height) + 1
grid = [[None] * columns for _ in range(lines)]
points = 0
try:
    with open(args.voltage) as handle:
        for record in csv.DictReader(handle):
            x, y = float(record["X location"]), float(record["Y location"])
            volts = float(record["Voltage"])
            drop = args.volts - volts if args.net == "VDD" else volts
            i, j = int(y), int(x)
            if not (0 <= i < lines and 0 <= j < columns):
                fail(f"point ({x}, {y}) lies outside the {args.width} x {args.height} um die", 1)
            if grid[i][j] is None or drop > grid[i][j]:
                grid[i][j] = drop
            points += 1
except (OSError, KeyError, ValueError, TypeError) as error:
    fail(f"cannot read {args.voltage}: {error}")
if points == 0:
    fail(f"{args.voltage} holds no points")

worst = max(value for row in grid for value in row if value is not None)
if worst <= 0:
    fail(f"the worst drop in {args.voltage} is {worst} V")
worst_mv = 1000 * worst

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Title above, map below it with north up, and the colour scale on the east
# side with its ticks in mV.
title = f"{args.net} drop (mV), worst {worst_mv:.2f}"
values, decimals = ticks(worst_mv)
labels = [f"{value:.{decimals}f}" for value in values] + [f"{worst_mv:.2f}"]
map_width, map_height = columns * SCALE, lines * SCALE
text_height = GLYPH_HEIGHT * TEXT
top = MARGIN + text_height + MARGIN
bar_left = MARGIN + map_width + 2 * MARGIN
label_left = bar_left + BAR + TICK + 4
width = max(label_left + max(text_width(label) for label in labels) + MARGIN, MARGIN + text_width(title) + MARGIN)
height = top + map_height + MARGIN + text_height + MARGIN
pixels = [[WHITE] * width for _ in range(height)]

draw_text(pixels, MARGIN, MARGIN, title)

# ----------------------------------------------------------------------------
# Map and bumps
# ----------------------------------------------------------------------------
for i in range(lines):
    for j in range(columns):
        if grid[i][j] is None:
            continue
        rgb = colour(grid[i][j] / worst)
        for dy in range(SCALE):
            row = pixels[top + map_height - 1 - (i * SCALE + dy)]
            for dx in range(SCALE):
                row[MARGIN + j * SCALE + dx] = rgb

for bx, by in read_bumps(args.bumps, args.net):
    cx, cy = MARGIN + int(bx * SCALE), top + map_height - 1 - int(by * SCALE)
    for d in range(-8, 9):
        for px, py in ((cx + d, cy), (cx, cy + d)):
            if MARGIN <= px < MARGIN + map_width and top <= py < top + map_height:
                pixels[py][px] = BLACK

# ----------------------------------------------------------------------------
# Colour scale
# ----------------------------------------------------------------------------
# The bar runs from no drop at the bottom to the worst drop at the top, the
# colours of the map. Its top label is the worst drop itself, and a round
# tick that would crowd it is left out.
for y in range(map_height):
    rgb = colour(1.0 - y / (map_height - 1))
    for x in range(bar_left, bar_left + BAR):
        pixels[top + y][x] = rgb
for x in range(bar_left - 1, bar_left + BAR + 1):
    pixels[top - 1][x] = pixels[top + map_height][x] = BLACK
for y in range(top - 1, top + map_height + 1):
    pixels[y][bar_left - 1] = pixels[y][bar_left + BAR] = BLACK

marks = [(map_height - 1 - round(value / worst_mv * (map_height - 1)), label)
         for value, label in zip(values, labels)]
marks = [(y, label) for y, label in marks if y > text_height + 4]
marks.append((0, labels[-1]))
for y, label in marks:
    for x in range(bar_left + BAR, bar_left + BAR + TICK):
        pixels[top + y][x] = BLACK
    draw_text(pixels, label_left, top + y - text_height // 2, label)
draw_text(pixels, bar_left, top + map_height + MARGIN, "mV")

write_png(args.out, width, height, [[c for rgb in row for c in rgb] for row in pixels])
print(f"picture_ir: {args.net} worst drop {worst_mv:.2f} mV ({100 * worst / args.volts:.2f}%) "
      f"over {points} points, scale 0 to {worst_mv:.2f} mV in steps of "
      f"{values[1] - values[0] if len(values) > 1 else worst_mv:g} mV, written to {args.out}")
