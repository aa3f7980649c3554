#!/usr/bin/env python3
"""Congestion picture from a heat-map dump"""

import argparse
import csv
import struct
import zlib

# Colour ramp by usage: blue, green, yellow, red, then magenta at overflow
RAMP = [(0.0, (20, 30, 120)), (0.4, (30, 160, 60)), (0.7, (230, 220, 40)), (0.9, (230, 60, 30)), (1.0, (200, 0, 200))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\0" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="CSV of gui::dump_heatmap: x0,y0,x1,y1,value (%%)")
    parser.add_argument("png")
    parser.add_argument("--pixels", type=int, default=400, help="pixels along the longer side")
    parser.add_argument("--bin", type=float, default=2.16, help="averaging square, um")
    args = parser.parse_args()

    tiles = []
    with open(args.dump) as handle:
        reader = csv.reader(handle)
        next(reader)
        for x0, y0, x1, y1, value in reader:
            tiles.append((float(x0), float(y0), float(x1), float(y1), float(value) / 100.0))
    if not tiles:
        raise SystemExit(f"{args.dump}: no tiles")
    left = min(t[0] for t in tiles)
    bottom = min(t[1] for t in tiles)
    right = max(t[2] for t in tiles)
    top = max(t[3] for t in tiles)
    scale = args.pixels / max(right - left, top - bottom)
    width = max(1, round((right - left) * scale))
    height = max(1, round((top - bottom) * scale))

    # Average the tiles over square bins, which hides the stripes that the
    # supply straps cut into single tiles
    columns = max(1, round((right - left) / args.bin))
    lines = max(1, round((top - bottom) / args.bin))
    total = [[0.0] * columns for _ in range(lines)]
    count = [[0] * columns for _ in range(lines)]
    for x0, y0, x1, y1, value in tiles:
        column = min(columns - 1, int(((x0 + x1) / 2 - left) / args.bin))
        line = min(lines - 1, int(((y0 + y1) / 2 - bottom) / args.bin))
        total[line][column] += value
        count[line][column] += 1
    grid = []
    for y in range(height):
        line = min(lines - 1, int((height - 1 - y) / scale / args.bin))
        grid.append([total[line][c] / max(1, count[line][c]) for c in
                     (min(columns - 1, int(x / scale / args.bin)) for x in range(width))])
    rows = [[channel for value in row for channel in colour(value)] for row in grid]
    write_png(args.png, width, height, rows)
    worst = max(max(total[line][c] / max(1, count[line][c]) for c in range(columns)) for line in range(lines))
    print(f"heatmap: {len(tiles)} tiles, worst tile {max(t[4] for t in tiles):.0%}, worst bin {worst:.0%}, wrote {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
