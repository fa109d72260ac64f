#!/usr/bin/env python3
# Global-route congestion map of the partition

import importlib.util
import re
import sys
from pathlib import Path

# Take the report reading helpers and the PNG writer from the top's map.
TOP_MAP = Path(__file__).resolve().parent.parent / "crewkerne_b" / "congestion_map.py"
spec = importlib.util.spec_from_file_location("top_congestion_map", TOP_MAP)
top_map = importlib.util.module_from_spec(spec)
spec.loader.exec_module(top_map)
fail, read_text, write_png = top_map.fail, top_map.read_text, top_map.write_png

USAGE = "usage: congestion_map.py CONGESTION_REPORT DEF PNG UM_PER_PIXEL MACRO_LEF..."
BACKGROUND, OUTLINE, CELL, OVER = top_map.BACKGROUND, top_map.OUTLINE, top_map.CELL, top_map.OVER
MACRO = top_map.PARTITION


def main(argv):
    if len(argv) < 6:
        print(USAGE, file=sys.stderr)
        return 2
    report, def_path, png = argv[1:4]
    scale = float(argv[4])

    # read the macro sizes, the die, the macros, the cells and the gcells
    sizes = {}
    for lef in argv[5:]:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;",
                                              read_text(lef), re.M | re.S):
            sizes[name] = (float(width), float(height))
    design = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", design, re.M)
    if not units or not die:
        fail(f"no units or die area in {def_path}")
    units = float(units.group(1))
    die_width, die_height = (int(value) / units for value in die.groups()[2:])
    macros = []
    for master, x, y in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) F?[NS] ;",
                                   design, re.M):
        if master in sizes:
            macros.append((int(x) / units, int(y) / units, *sizes[master]))
    if len(macros) != 5:
        fail(f"found {len(macros)} SRAMs in {def_path}, expected 5")
    cell_origins = [(int(x) / units, int(y) / units) for x, y in re.findall(
        r"^\s*- \S+ sg13g2_\S+ (?:\+ SOURCE \S+ )?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)",
        design, re.M)]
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
    print(f"congestion map: {len(cells)} gcells over the adjusted capacity by {sum(c[0] for c in cells)} tracks, "
          f"{len(macros)} SRAMs, {len(cell_origins)} standard cells")

    # draw
    width = int(die_width / scale) + 1
    height = int(die_height / scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                line[column] = colour

    for x, y, macro_width, macro_height in macros:
        fill(x, y, x + macro_width, y + macro_height, MACRO)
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
