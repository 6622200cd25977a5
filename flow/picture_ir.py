#!/usr/bin/env python3
# ============================================================================
# picture_ir.py : static drop map of one rail
# ============================================================================

import argparse
import csv
import re
import struct
import sys
import zlib

SCALE = 4
BAR = 24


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
parser.add_argument("--bumps", required=True, help="bump list of the grid (ste.bumps.toml)")
parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--width", type=float, default=105.3)
parser.add_argument("--height", type=float, default=210.6)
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
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read {args.voltage}: {error}")
if points == 0:
    fail(f"{args.voltage} holds no points")

worst = max(value for row in grid for value in row if value is not None)
if worst <= 0:
    fail(f"the worst drop in {args.voltage} is {worst} V")

# picture, north up, with a scale bar on the east side
width, height = columns * SCALE + BAR, lines * SCALE
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for i in range(lines):
    for j in range(columns):
        if grid[i][j] is None:
            continue
        rgb = colour(grid[i][j] / worst)
        for dy in range(SCALE):
            row = pixels[height - 1 - (i * SCALE + dy)]
            for dx in range(SCALE):
                row[j * SCALE + dx] = rgb
for y in range(height):
    rgb = colour(1.0 - y / (height - 1))
    for x in range(width - BAR + 6, width - 2):
        pixels[y][x] = rgb

for bx, by in read_bumps(args.bumps, args.net):
    cx, cy = int(bx * SCALE), height - 1 - int(by * SCALE)
    for d in range(-8, 9):
        for px, py in ((cx + d, cy), (cx, cy + d)):
            if 0 <= px < width - BAR and 0 <= py < height:
                pixels[py][px] = (0, 0, 0)

write_png(args.out, width, height, [[c for rgb in row for c in rgb] for row in pixels])
print(f"picture_ir: {args.net} worst drop {worst * 1000:.2f} mV ({100 * worst / args.volts:.2f}%) "
      f"over {points} points, written to {args.out}")
