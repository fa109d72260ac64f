#!/usr/bin/env python3
# Global-route congestion map

import re
import struct
import sys
import zlib

USAGE = "usage: congestion_map.py CONGESTION_REPORT DEF PARTITION_LEF PNG [UM_PER_PIXEL]"
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
PARTITION = (200, 200, 200)
CELL = (150, 190, 240)
STRAP = (90, 90, 90)
# Gcells one track over are yellow, three or more are red.
OVER = [(240, 200, 0), (240, 120, 0), (220, 0, 0)]


def fail(message):
    print(f"congestion map: ERROR: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        target.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) not in (5, 6):
        print(USAGE, file=sys.stderr)
        return 2
    report, def_path, lef_path, png = argv[1:5]
    scale = float(argv[5]) if len(argv) == 6 else 2.0

    # read the die, the partitions and the overflowing gcells
    design = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", design, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read_text(lef_path), re.M)
    if not units or not die or not size:
        fail("no units or die area in the DEF, or no size in the LEF")
    units = float(units.group(1))
    die_width, die_height = (int(value) / units for value in die.groups()[2:])
    part_width, part_height = (float(value) for value in size.groups())
    partitions = [(int(x) / units, int(y) / units) for x, y in re.findall(
        r"^\s*- \S+ crew_core \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N ;", design, re.M)]
    if not partitions:
        fail(f"no crew_core instance placed in R0 in {def_path}")
    cell_origins = [(int(x) / units, int(y) / units) for x, y in re.findall(
        r"^\s*- \S+ sg13g2_\S+ (?:\+ SOURCE \S+ )?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)",
        design, re.M)]
    straps = [(int(x) / units, int(low) / units, int(high) / units) for x, low, high in re.findall(
        r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \1 (-?\d+) \)", design)]
    cells = []
    text = read_text(report)
    for capacity, usage, low, high in re.findall(
            r"comment: capacity:(\d+) usage:(\d+) congestion:\d+\s+"
            r"bbox = \(([-\d.]+, [-\d.]+)\) - \(([-\d.]+, [-\d.]+)\)", text):
        x0, y0 = (float(value) for value in low.split(","))
        x1, y1 = (float(value) for value in high.split(","))
        cells.append((int(usage) - int(capacity), x0, y0, x1, y1))
    if text.count("violation type:") != len(cells):
        fail(f"read {len(cells)} of {text.count('violation type:')} entries in {report}")
    print(f"congestion map: {len(cells)} gcells over capacity, {len(partitions)} partitions, "
          f"{len(cell_origins)} standard cells, {len(straps)} TopMetal1 strap pieces")

    # draw
    width = int(die_width / scale) + 1
    height = int(die_height / scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                line[column] = colour

    for x, y in partitions:
        fill(x, y, x + part_width, y + part_height, PARTITION)
    # Draw the supply straps outside the partitions only, since their via
    # stacks down to the rails are what takes routing tracks.
    for x, low, high in straps:
        column = int(x / scale)
        for row in range(max(0, int(low / scale)), min(height, int(high / scale) + 1)):
            line = pixels[height - 1 - row]
            if 0 <= column < width and line[column] != PARTITION:
                line[column] = STRAP
    for x, y in cell_origins:
        fill(x, y, x, y, CELL)
    for over, x0, y0, x1, y1 in sorted(cells):
        fill(x0, y0, x1, y1, OVER[min(max(over, 1), 3) - 1])
    for row in (0, height - 1):
        pixels[row] = [OUTLINE] * width
    for line in pixels:
        line[0] = line[-1] = OUTLINE
    write_png(png, width, height, pixels)
    print(f"congestion map: wrote {png}, {width} x {height} pixels at {scale} um a pixel")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
