# Supply drop map
#
# klayout -b -r scripts/drop_map.py -rd ir=DIR -rd png=FILE [-rd volts=0.7] [-rd limit_pct=2.2] [-rd title=TEXT]
# DIR is a sign-off run's ir folder, with VDD.voltage.csv and VSS.voltage.csv.

import csv
import os
import struct
import sys
import zlib

import pya

NETS = ("VDD", "VSS")
PIXELS = 800
BIN_UM = 2.0
TEXT_PIXELS = 9
CAPTION = 16

# Palette: a ramp by the drop's share of the limit (blue, green, yellow,
# red), then magenta over the limit, white and black
RAMP = [(0.0, (20, 30, 120)), (0.4, (30, 160, 60)), (0.7, (230, 220, 40)), (1.0, (230, 60, 30))]
STEPS = 64
OVER, WHITE, BLACK = STEPS, STEPS + 1, STEPS + 2


def fail(message):
    print(f"drop_map: {message}: FAIL")
    sys.exit(1)


def ramp(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


PALETTE = [ramp(step / (STEPS - 1)) for step in range(STEPS)] + [(200, 0, 200), (255, 255, 255), (0, 0, 0)]


def shade(fraction):
    if fraction > 1.0:
        return OVER
    return min(STEPS - 1, max(0, int(fraction * STEPS)))


def read_drops(path, supply):
    """Drop of each instance terminal: x, y, drop in V, instance."""
    if not os.path.isfile(path):
        fail(f"no {path}")
    drops = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"{path} has no voltage header")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number} unread: {','.join(row)[:80]}")
            drops.append((x, y, abs(supply - volts), row[0]))
    if not drops:
        fail(f"{path} holds no terminal")
    return drops


def draw_text(pixels, left, top, text):
    """Write text in KLayout's default font, which has capitals only and no closing parenthesis."""
    region = pya.TextGenerator.default_generator().text(text, 0.001)
    box = region.bbox()
    if box.empty():
        return
    step = box.height() / TEXT_PIXELS
    columns = int(box.width() / step) + 1
    coverage = region.rasterize(pya.Point(box.left, box.bottom), pya.Vector(step, step), columns, TEXT_PIXELS)
    for line, row in enumerate(reversed(coverage)):
        for column, area in enumerate(row):
            y, x = top + line, left + column
            if area > 0.3 * step * step and 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                pixels[y][x] = BLACK


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\0" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(rgb) for rgb in PALETTE)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


ir_dir = globals().get("ir")
png = globals().get("png")
if not ir_dir or not png:
    fail("give -rd ir=DIR -rd png=FILE")
supply = float(globals().get("volts", "0.7"))
limit = float(globals().get("limit_pct", "2.2")) / 100 * supply
title = globals().get("title", os.path.basename(os.path.normpath(ir_dir)))

# Read both rails
maps = {net: read_drops(os.path.join(ir_dir, f"{net}.voltage.csv"), supply if net == "VDD" else 0.0)
        for net in NETS}
right = max(x for drops in maps.values() for x, _, _, _ in drops)
top = max(y for drops in maps.values() for _, y, _, _ in drops)
scale = PIXELS / right
panel = round(top * scale)
height = CAPTION + 2 * (panel + CAPTION)
pixels = [[WHITE] * PIXELS for _ in range(height)]
draw_text(pixels, 4, 3, f"{title}: static drop, full scale {limit * 1000:.1f} mV = {limit / supply:.1%}")

# Draw each rail as the worst drop in square bins, and ring its worst
# terminal
for index, net in enumerate(NETS):
    drops = maps[net]
    origin = CAPTION + index * (panel + CAPTION) + CAPTION
    worst_bin = {}
    for x, y, drop, _ in drops:
        key = (int(x / BIN_UM), int(y / BIN_UM))
        worst_bin[key] = max(worst_bin.get(key, 0.0), drop)
    for (column, line), drop in worst_bin.items():
        x0, x1 = round(column * BIN_UM * scale), round((column + 1) * BIN_UM * scale)
        y0 = origin + panel - round((line + 1) * BIN_UM * scale)
        y1 = origin + panel - round(line * BIN_UM * scale)
        for y in range(max(origin, y0), min(origin + panel, max(y1, y0 + 1))):
            for x in range(max(0, x0), min(PIXELS, max(x1, x0 + 1))):
                pixels[y][x] = shade(drop / limit)
    x, y, drop, name = max(drops, key=lambda item: item[2])
    centre_x, centre_y = round(x * scale), origin + panel - round(y * scale)
    for offset in range(-6, 7):
        for along, across in ((centre_x + offset, centre_y - 6), (centre_x + offset, centre_y + 6),
                              (centre_x - 6, centre_y + offset), (centre_x + 6, centre_y + offset)):
            if 0 <= along < PIXELS and origin <= across < origin + panel:
                pixels[across][along] = BLACK
    draw_text(pixels, 4, origin - CAPTION + 3,
              f"{net}: worst {drop * 1000:.1f} mV = {drop / supply:.2%} at {name}, x {x:.1f} y {y:.1f} um")
    print(f"drop_map: {net} worst {drop * 1000:.2f} mV ({drop / supply:.2%}) at {name} ({x:.2f}, {y:.2f}) um, "
          f"{len(drops)} terminals")

write_png(png, pixels)
print(f"drop_map: wrote {png} ({PIXELS} x {height})")
