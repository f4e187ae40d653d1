#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Draws a rail's static IR drop map from the sign-off IR run's node voltages, with the bumps.")
parser.add_argument("voltages", help="NET.voltage.csv of the sign-off IR run")
parser.add_argument("--supply", type=float, required=True, help="rail voltage in V (0 for a ground)")
parser.add_argument("--bumps", help="the [power] sources TOML, to mark the bumps of this net")
parser.add_argument("--net", help="net name in the bumps file")
parser.add_argument("--bin", type=float, default=2.0, help="map cell in um")
parser.add_argument("--scale", type=float, default=0.0, help="drop in % at full colour (default: worst)")
parser.add_argument("--out", required=True, help="PNG file")
args = parser.parse_args()

# NODE VOLTAGES
# Each cell of the map shows its worst node: the lowest voltage of a supply, the highest of a ground
worst = {}
rows = 0
with open(args.voltages, newline="") as handle:
    for row in csv.DictReader(handle):
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"{args.voltages}: unreadable row {rows + 2}")
        rows += 1
        drop = abs(args.supply - volts) if args.supply > 0 else volts
        cell = (int(x // args.bin), int(y // args.bin))
        if drop > worst.get(cell, -1.0):
            worst[cell] = drop
if rows == 0:
    sys.exit(f"{args.voltages}: no node voltages")

reference = args.supply if args.supply > 0 else 0.7
worst_drop = max(worst.values())
worst_cell = max(worst, key=worst.get)
scale = args.scale / 100.0 * reference if args.scale > 0 else worst_drop

# BUMPS
bumps = []
if args.bumps:
    if not args.net:
        sys.exit("--bumps needs --net")
    text = Path(args.bumps).read_text()
    match = re.search(rf"^sources\.{re.escape(args.net)} = \[(.*)\]$", text, re.M)
    if not match:
        sys.exit(f"{args.bumps}: no sources for {args.net}")
    bumps = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', match.group(1))]

# PICTURE
# Blue for no drop through green and yellow to red at the scale; bump feed points in white
columns = max(cell[0] for cell in worst) + 1
lines = max(cell[1] for cell in worst) + 1
zoom = 2


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 40, 160)), (0.35, (40, 170, 90)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f1, c1), (f2, c2) in zip(stops, stops[1:]):
        if fraction <= f2:
            t = (fraction - f1) / (f2 - f1)
            return tuple(int(a + (b - a) * t) for a, b in zip(c1, c2))
    return stops[-1][1]


pixels = [[(0, 0, 0)] * (columns * zoom) for _ in range(lines * zoom)]
for (cx, cy), drop in worst.items():
    rgb = colour(drop / scale)
    for dy in range(zoom):
        for dx in range(zoom):
            pixels[(lines - 1 - cy) * zoom + dy][cx * zoom + dx] = rgb
for bx, by in bumps:
    px = int(bx / args.bin * zoom)
    py = (lines * zoom - 1) - int(by / args.bin * zoom)
    if 0 <= px < columns * zoom and 0 <= py < lines * zoom:
        pixels[py][px] = (255, 255, 255)

raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns * zoom, lines * zoom, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
Path(args.out).write_bytes(png)
print(f"{args.out}: {rows} nodes, worst drop {worst_drop * 1000:.1f} mV "
      f"({worst_drop / reference * 100:.2f}%) near ({(worst_cell[0] + 0.5) * args.bin:.0f}, "
      f"{(worst_cell[1] + 0.5) * args.bin:.0f}) um, full colour at {scale / reference * 100:.2f}%, "
      f"{len(bumps)} feed points marked")
