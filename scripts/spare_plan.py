#!/usr/bin/env python3
"""Spare cell plan of a level"""

import argparse
import hashlib
import math
import re
import sys

import numpy

# cluster recipe: kind, master, count, inputs tied low
RECIPE = [
    ("dff", "sg13g2_sdfrbpq_1", 1, ["D", "SCD", "SCE", "CLK", "RESET_B"]),
    ("mux2", "sg13g2_mux2_1", 1, ["A0", "A1", "S"]),
    ("nand4", "sg13g2_nand4_1", 1, ["A", "B", "C", "D"]),
    ("nor4", "sg13g2_nor4_1", 2, ["A", "B", "C", "D"]),
    ("nand3", "sg13g2_nand3_1", 1, ["A", "B", "C"]),
    ("nor3", "sg13g2_nor3_1", 1, ["A", "B", "C"]),
    ("a21oi", "sg13g2_a21oi_1", 1, ["A1", "A2", "B1"]),
    ("o21ai", "sg13g2_o21ai_1", 1, ["A1", "A2", "B1"]),
    ("buf", "sg13g2_buf_2", 1, ["A"]),
    ("nand2", "sg13g2_nand2_1", 2, ["A", "B"]),
    ("nor2", "sg13g2_nor2_1", 2, ["A", "B"]),
    ("inv", "sg13g2_inv_1", 2, ["A"]),
    ("diode", "sg13g2_antennanp", 1, []),
]
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 8
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
FILL = re.compile(r"sg13g2_fill_\d+$")
NOT_LOGIC = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$|TAP|tap")


def fail(message):
    print(f"spare plan: ERROR: {message}")
    print("SPARE_PLAN FAIL")
    sys.exit(1)


def read_lef_sizes(path):
    sizes = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    """Placement of one DEF: die, rows, components, blockages and some nets"""

    def __init__(self, path, net_cells=None):
        self.path = path
        self.rows = {}
        self.components = {}
        self.blockages = []
        self.nets = {}
        with open(path, "rb") as handle:
            data = handle.read()
        self.sha256 = hashlib.sha256(data).hexdigest()
        text = data.decode()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            fail(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            site, x, y, orient, count, step = row.groups()
            self.rows[int(y)] = (int(x), int(x) + int(count) * int(step), orient, int(step))
        if not self.rows:
            fail(f"{path}: no rows")
        self.site = next(iter(self.rows.values()))[3]
        section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            fail(f"{path}: no COMPONENTS section")
        pattern = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
        count = 0
        for entry in section.group(2).split(";"):
            entry = " ".join(entry.split())
            if not entry:
                continue
            match = pattern.search(entry)
            if not match:
                fail(f"{path}: unparsed component: {entry[:120]}")
            name, master, _, x, y, orient = match.groups()
            self.components[name] = (master, int(x), int(y), orient)
            count += 1
        if count != int(section.group(1)):
            fail(f"{path}: {count} components read, {section.group(1)} declared")
        blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
        if blockages:
            for rect in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
                self.blockages.append(tuple(int(value) for value in rect.groups()))
        if net_cells:
            nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
            if not nets:
                fail(f"{path}: no NETS section")
            for entry in re.finditer(r"^\s*- (\S+)((?: \( \S+ \S+ \))+)", nets.group(1), re.M):
                pins = re.findall(r"\( (\S+) (\S+) \)", entry.group(2))
                if any(net_cells.match(inst) for inst, _ in pins):
                    self.nets[entry.group(1)] = [inst for inst, _ in pins]

    def fill_runs(self, sizes):
        """Free intervals of each row that fill covers, merged"""
        runs = {}
        for master, x, y, _ in self.components.values():
            if FILL.match(master):
                width = round(sizes[master][0] * self.dbu)
                runs.setdefault(y, []).append((x, x + width))
        for y in runs:
            merged = []
            for left, right in sorted(runs[y]):
                if merged and left <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], right)
                else:
                    merged.append([left, right])
            runs[y] = [tuple(run) for run in merged]
        return runs


def intersect(first, second):
    result = {}
    for y in first.keys() & second.keys():
        out = []
        a, b = first[y], second[y]
        i = j = 0
        while i < len(a) and j < len(b):
            left = max(a[i][0], b[j][0])
            right = min(a[i][1], b[j][1])
            if left < right:
                out.append((left, right))
            if a[i][1] < b[j][1]:
                i += 1
            else:
                j += 1
        result[y] = out
    return result


def subtract(runs, rects, row_height):
    result = {}
    for y, intervals in runs.items():
        cuts = sorted((x0, x1) for x0, y0, x1, y1 in rects if y0 < y + row_height and y1 > y)
        out = []
        for left, right in intervals:
            pieces = [(left, right)]
            for x0, x1 in cuts:
                next_pieces = []
                for l, r in pieces:
                    if x1 <= l or x0 >= r:
                        next_pieces.append((l, r))
                        continue
                    if l < x0:
                        next_pieces.append((l, x0))
                    if x1 < r:
                        next_pieces.append((x1, r))
                pieces = next_pieces
            out.extend(pieces)
        result[y] = out
    return result


def region_of(point, regions):
    for region, box, _ in regions:
        if box is not None and box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]:
            return region
    return "rest"


def reach_from(cells, centres):
    distance = numpy.hypot(cells[:, None, 0] - centres[None, :, 0], cells[:, None, 1] - centres[None, :, 1])
    return distance.argmin(axis=1), distance.min(axis=1)


def centres_of(cells, count, sites=None):
    """Cluster centres: k-means from even quantiles, then each centre drawn
    towards its farthest cell to shorten the longest reach. Given flop sites,
    the centres are taken onto their nearest sites, and the best such set
    seen is kept."""
    order = numpy.lexsort((cells[:, 1], cells[:, 0]))
    centres = cells[order[(numpy.arange(count) * len(cells)) // count + len(cells) // (2 * count)]].copy()
    best = None
    for step in range(260):
        nearest, reach = reach_from(cells, centres)
        if sites is not None and step >= 60:
            snapped = sites[reach_from(centres, sites)[0]]
            worst = reach_from(cells, snapped)[1].max()
            if best is None or worst < best[0]:
                best = (worst, snapped.copy())
        for index in range(count):
            members = nearest == index
            if not members.any():
                continue
            if step < 60:
                centres[index] = cells[members].mean(axis=0)
            else:
                far = cells[members][reach[members].argmax()]
                centres[index] += 0.05 * (far - centres[index])
    if best is not None:
        centres = best[1]
    return [tuple(centre) for centre in centres], float(reach_from(cells, centres)[1].max())


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters on the fill of a routed level")
    parser.add_argument("--def", dest="defs", action="append", required=True,
                        help="final DEF; with several, a spare goes only where each has fill")
    parser.add_argument("--lef", required=True, help="the kit's cell LEF")
    parser.add_argument("--grid", action="append", required=True,
                        help="REGION:CLUSTERS, region x0,y0,x1,y1 in um or 'rest'")
    parser.add_argument("--pin-band", type=float, default=10.0, help="um kept free along pin edges")
    parser.add_argument("--trunk", default="", help="pattern of the clock trunk's cells")
    parser.add_argument("--trunk-band", type=float, default=10.0, help="um kept free round the trunk's nets")
    parser.add_argument("--flop-reach", action="store_true",
                        help="draw each cluster's centre onto fill that holds its flop, and judge reach from there")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    for _, master, _, _ in RECIPE:
        if master not in sizes:
            fail(f"no cell {master} in {args.lef}")
    trunk = re.compile(args.trunk) if args.trunk else None
    layouts = [Def(path, trunk if index == 0 else None) for index, path in enumerate(args.defs)]
    base = layouts[0]
    dbu = base.dbu
    row_height = round(sizes[TIE_MASTER][1] * dbu)
    print(f"spare plan: {base.path}: {len(base.components)} components, sha256 {base.sha256}")

    # free fill
    runs = base.fill_runs(sizes)
    for other in layouts[1:]:
        if other.rows.keys() != base.rows.keys() or other.die != base.die:
            fail(f"{other.path} has another outline or rows than {base.path}")
        runs = intersect(runs, other.fill_runs(sizes))
        print(f"spare plan: fill kept where {other.path} has fill too")

    # keep-outs: blockages, pin bands, the clock trunk
    keepouts = [rect for layout in layouts for rect in layout.blockages]
    band = round(args.pin_band * dbu)
    x0, y0, x1, y1 = base.die
    keepouts += [(x0, y0, x0 + band, y1), (x1 - band, y0, x1, y1), (x0, y0, x1, y0 + band), (x0, y1 - band, x1, y1)]
    if trunk:
        margin = round(args.trunk_band * dbu)
        trunk_nets = 0
        for name, insts in base.nets.items():
            points = [base.components[inst][1:3] for inst in insts if inst in base.components]
            if len(points) < 2:
                continue
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            keepouts.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
            trunk_nets += 1
        if trunk_nets == 0:
            fail(f"no net of the clock trunk ({args.trunk}) found")
        print(f"spare plan: {trunk_nets} clock trunk nets kept clear by {args.trunk_band} um")
    runs = subtract(runs, keepouts, row_height)
    free = sum(right - left for intervals in runs.values() for left, right in intervals) / dbu * row_height / dbu
    print(f"spare plan: {free:.0f} um2 of fill free for spares")

    # logic cells and the regions of the grid
    logic = [(x + round(sizes[master][0] * dbu) // 2, y + row_height // 2) for master, x, y, _ in base.components.values()
             if master in sizes and not NOT_LOGIC.search(master) and sizes[master][1] * dbu <= row_height]
    regions = []
    for entry in args.grid:
        region, count = entry.rsplit(":", 1)
        box = None if region == "rest" else tuple(round(float(value) * dbu) for value in region.split(","))
        regions.append((region, box, int(count)))
    # Flop sites: every fifth placement site along fill long enough for a
    # flop, at the middle of the flop.
    sites = None
    if args.flop_reach:
        flop_width = round(sizes[RECIPE[0][1]][0] * dbu)
        step = 5 * base.site
        sites = numpy.array([(x + flop_width / 2, y + row_height / 2) for y, intervals in runs.items()
                             for left, right in intervals for x in range(left, right - flop_width + 1, step)],
                            dtype=float)
        if len(sites) == 0:
            fail("no fill holds a flop")
        print(f"spare plan: {len(sites)} flop sites")
    centres = []
    for region, box, count in regions:
        members = numpy.array([point for point in logic if region_of(point, regions) == region], dtype=float)
        if len(members) == 0:
            fail(f"no logic cell in region {region}")
        chosen, reach = centres_of(members, count, sites)
        print(f"spare plan: region {region}: {len(members)} cells, {count} clusters, every cell within {reach / dbu:.1f} um of a centre")
        centres += chosen

    # Put a cell on the free fill nearest to a point.
    def put(name, master, pins, cx, cy):
        width = round(sizes[master][0] * dbu)
        best = None
        for y, intervals in runs.items():
            if abs(y - cy) > 40 * row_height:
                continue
            for index, (left, right) in enumerate(intervals):
                if right - left < width:
                    continue
                origin = base.rows[y][0]
                x = min(max(cx - width / 2, left), right - width)
                x = origin + math.ceil((x - origin) / base.site) * base.site
                if x + width > right:
                    x -= base.site
                if x < left:
                    continue
                cost = abs(x + width / 2 - cx) + abs(y + row_height / 2 - cy)
                if best is None or cost < best[0]:
                    best = (cost, y, index, int(x))
        if best is None:
            fail(f"no free fill for {name} near {cx / dbu:.1f} {cy / dbu:.1f}")
        _, y, index, x = best
        left, right = runs[y][index]
        runs[y][index:index + 1] = [piece for piece in ((left, x), (x + width, right)) if piece[1] > piece[0]]
        return (name, master, x, y, ORIENT[base.rows[y][2]], pins, width)

    # Place each cluster. The flop needs the longest run of fill, which
    # dense logic seldom leaves near the centre, so it goes first with a tie
    # cell of its own beside it. The gates gather round the centre, and each
    # eight of their inputs get a tie cell amid them, to keep tie nets short.
    cells = []
    for number, (cx, cy) in enumerate(centres):
        cluster = f"spare_c{number:02d}"
        members = [(f"{cluster}_{kind}_{index}", master, pins)
                   for kind, master, count, pins in RECIPE for index in range(count)]
        flop = put(*members[0], cx, cy)
        placed = [flop]
        groups = [(put(f"{cluster}_tie_0", TIE_MASTER, [], flop[2] + flop[6] / 2, flop[3] + row_height / 2),
                   [(flop[0], pin) for pin in flop[5]])]
        gates = [put(*member, cx, cy) for member in members[1:]]
        inputs = sorted((gate[3], gate[2], gate[0], pin) for gate in gates for pin in gate[5])
        for start in range(0, len(inputs), TIE_FANOUT):
            loads = inputs[start:start + TIE_FANOUT]
            mean_x = sum(load[1] for load in loads) / len(loads)
            mean_y = sum(load[0] for load in loads) / len(loads) + row_height / 2
            tie = put(f"{cluster}_tie_{len(groups)}", TIE_MASTER, [], mean_x, mean_y)
            groups.append((tie, [(name, pin) for _, _, name, pin in loads]))
        placed += [tie for tie, _ in groups] + gates
        spread = max(abs(x + width / 2 - cx) + abs(y - cy) for _, _, x, y, _, _, width in gates) / dbu
        cells.append((cluster, cx, cy, spread, placed, groups))

    # plan and summary
    lines = [f"# Generated by scripts/spare_plan.py from {' '.join(args.defs)}"]
    summary = [f"spare plan of {base.path} (sha256 {base.sha256})", f"clusters: {len(cells)}"]
    total = 0
    for cluster, cx, cy, spread, placed, groups in cells:
        for name, master, x, y, orient, _, _ in placed:
            lines.append(f"spare_place {name} {master} {x} {y} {orient}")
        for index, (tie, loads) in enumerate(groups):
            pins = " ".join(f"{name} {pin}" for name, pin in loads)
            lines.append(f"spare_tie {cluster}_lo{index} {tie[0]} {{{pins}}}")
        total += len(placed)
        summary.append(f"{cluster} at {cx / dbu:.1f} {cy / dbu:.1f}: gates within {spread:.1f} um, flop at "
                       f"{placed[0][2] / dbu:.1f} {placed[0][3] / dbu:.1f}")
    summary.insert(2, f"spare cells: {total}, of {len(logic)} logic cells {100.0 * total / len(logic):.2f}%")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.summary, "w") as out:
        out.write("\n".join(summary) + "\n")
    print("\n".join(summary[:3]))
    print("SPARE_PLAN PASS")


if __name__ == "__main__":
    main()
