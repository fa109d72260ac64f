#!/usr/bin/env python3
"""Picture of a level's spare cells"""

import argparse
import re
import struct
import sys
import zlib

import numpy

from spare_plan import read_lef_sizes

# colours: background, logic, macros, spare gates, spare flops, ties and diodes
COLOURS = {
    "empty": (255, 255, 255),
    "logic": (200, 200, 200),
    "macro": (120, 140, 170),
    "gate": (220, 30, 30),
    "dff": (20, 120, 220),
    "tie": (30, 160, 60),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        sizes.update(read_lef_sizes(path))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a level's cells with its spare cells marked")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        print(f"spare picture: ERROR: {args.def_file} has no units, die or components")
        return 1
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["empty"]

    # Draw macros and logic first, then the spares over them, enlarged so
    # that a single cell shows at this scale.
    placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    spares = []
    counts = {"logic": 0, "macro": 0, "spare": 0}
    for entry in section.group(1).split(";"):
        match = placed.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            print(f"spare picture: ERROR: no size for {master}")
            return 1
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        left, bottom = int(x) / dbu - x0, int(y) / dbu - y0
        if name.startswith("spare_"):
            spares.append((name, left + width / 2, bottom + cell_height / 2))
            counts["spare"] += 1
            continue
        kind = "logic" if master.startswith("sg13g2_") else "macro"
        counts[kind] += 1
        columns = slice(int(left * scale), max(int((left + width) * scale), int(left * scale) + 1))
        rows = slice(height - 1 - int((bottom + cell_height) * scale), height - int(bottom * scale))
        image[rows, columns] = COLOURS[kind]
    radius = max(2, args.width // 500)
    for name, x, y in spares:
        kind = name.split("_")[2]
        colour = COLOURS["dff"] if kind == "dff" else COLOURS["tie"] if kind in ("tie", "diode") else COLOURS["gate"]
        column, row = int(x * scale), height - 1 - int(y * scale)
        image[max(0, row - radius):row + radius + 1, max(0, column - radius):column + radius + 1] = colour
    write_png(args.png, image)
    print(f"spare picture: {counts['spare']} spares, {counts['logic']} cells, {counts['macro']} macros "
          f"into {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
