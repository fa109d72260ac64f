#!/usr/bin/env python3
"""Spare cell map of a final layout"""

import argparse
import hashlib
import math
import os
import re
import sys

# kinds of spare cell and their masters
KINDS = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nand3": "sg13g2_nand3_1",
    "nand4": "sg13g2_nand4_1",
    "nor2": "sg13g2_nor2_1",
    "nor3": "sg13g2_nor3_1",
    "nor4": "sg13g2_nor4_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_2",
    "dff": "sg13g2_sdfrbpq_1",
    "diode": "sg13g2_antennanp",
    "tie": "sg13g2_tielo",
}
SPARE_NAME = re.compile(r"^spare_c(\d{2,})_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DESIGN = re.compile(r"^DESIGN\s+(\S+)\s*;")

# Cells of these LEF classes are neither registers nor gates.
LEFT_OUT_CLASSES = {"CORE SPACER": "fill", "CORE WELLTAP": "tap", "CORE ENDCAP": "tap",
                    "CORE ANTENNACELL": "diode", "CORE TIEHIGH": "tie", "CORE TIELOW": "tie"}
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")


class MapError(Exception):
    pass


def report(text):
    print(f"spare map: {text}", flush=True)


def read_lef(paths):
    """Read {master: (class, width, height)} in um from cell LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise MapError(f"no LEF file {path}")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = ["CORE", None, None]
                elif name and words[0] == "CLASS":
                    masters[name][0] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name][1] = float(words[1])
                    masters[name][2] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, (lef_class, width, height) in masters.items():
        if width is None:
            raise MapError(f"LEF cell {name} has no SIZE")
    if not masters:
        raise MapError("the LEF files hold no cells")
    return masters


def read_def(path):
    """Read the design name, units, die and components, and hash the file."""
    if not os.path.isfile(path):
        raise MapError(f"no DEF file {path}")
    digest = hashlib.sha256()
    design = units = die = declared = None
    components = []
    statement = ""
    section = "header"
    last = ""
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            if raw.strip():
                last = raw
            if section == "done":
                continue
            line = raw.decode("ascii", errors="replace").strip()
            if section == "header":
                if match := DESIGN.match(line):
                    design = match.group(1)
                elif match := UNITS.match(line):
                    units = int(match.group(1))
                elif match := DIE.match(line):
                    die = tuple(int(value) for value in match.groups())
                elif line.startswith("COMPONENTS"):
                    words = line.split()
                    if len(words) != 3 or not words[1].isdigit():
                        raise MapError(f"unreadable line: {line}")
                    declared = int(words[1])
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                if statement.strip():
                    raise MapError(f"component statement without its end: {statement.strip()[:80]}")
                section = "done"
                continue
            if not line or line.startswith("#"):
                continue
            statement += " " + line
            if not line.endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            if not match:
                raise MapError(f"unreadable component: {statement.strip()[:120]}")
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            if placement:
                components.append((name, master, int(placement.group(2)), int(placement.group(3)),
                                   placement.group(4)))
            elif "UNPLACED" in rest or "+" not in rest:
                components.append((name, master, None, None, None))
            else:
                raise MapError(f"unreadable placement of {name}: {rest.strip()[:120]}")
            statement = ""
    if units is None or die is None or design is None:
        raise MapError(f"{path} has no DESIGN, UNITS or DIEAREA line")
    if section != "done":
        raise MapError(f"{path} has no complete COMPONENTS section")
    if last.strip() != b"END DESIGN":
        raise MapError(f"{path} does not end with END DESIGN")
    if len(components) != declared:
        raise MapError(f"COMPONENTS declares {declared} and the section holds {len(components)}")
    return design, units, die, components, digest.hexdigest()


def centre(x, y, orientation, size, units):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


class NearestSpare:
    """Nearest spare of one kind by a bucket grid.

    Each query bucket keeps the spares that can be nearest to some point in
    it: those within the nearest distance to its centre plus its diagonal.
    """

    def __init__(self, points):
        self.points = points
        xs = [x for x, y, name in points]
        ys = [y for x, y, name in points]
        self.x0 = min(xs)
        self.y0 = min(ys)
        span = max(max(xs) - self.x0, max(ys) - self.y0, 1.0)
        self.size = max(span / math.sqrt(len(points)), 1.0)
        self.columns = int((max(xs) - self.x0) / self.size) + 1
        self.rows = int((max(ys) - self.y0) / self.size) + 1
        self.buckets = {}
        for point in points:
            self.buckets.setdefault(self.bucket(point[0], point[1]), []).append(point)
        self.candidates = {}

    def bucket(self, x, y):
        return math.floor((x - self.x0) / self.size), math.floor((y - self.y0) / self.size)

    def ring(self, column, row, radius):
        for i in range(column - radius, column + radius + 1):
            for j in range(row - radius, row + radius + 1):
                if max(abs(i - column), abs(j - row)) == radius:
                    yield from self.buckets.get((i, j), ())

    def within(self, x, y, column, row):
        # Search rings outward until no farther ring can hold a nearer spare.
        best = math.inf
        farthest = max(column, self.columns - column, row, self.rows - row) + 1
        radius = 0
        while radius <= farthest or best == math.inf:
            for px, py, name in self.ring(column, row, radius):
                best = min(best, math.hypot(px - x, py - y))
            if best <= (radius + 0.5) * self.size:
                break
            radius += 1
        limit = best + self.size * math.sqrt(2)
        rings = int(limit / self.size) + 1
        found = []
        for radius in range(rings + 1):
            for point in self.ring(column, row, radius):
                if math.hypot(point[0] - x, point[1] - y) <= limit:
                    found.append(point)
        return found

    def nearest(self, x, y):
        key = self.bucket(x, y)
        if key not in self.candidates:
            cx = self.x0 + (key[0] + 0.5) * self.size
            cy = self.y0 + (key[1] + 0.5) * self.size
            self.candidates[key] = self.within(cx, cy, *key)
        best = (math.inf, None)
        for px, py, name in self.candidates[key]:
            distance = math.hypot(px - x, py - y)
            if distance < best[0]:
                best = (distance, name)
        return best


def measure(cells, spares, label):
    """Reach of every kind over these cells: {kind: (reach, cell, spare)}."""
    reach = {}
    for kind in KINDS:
        points = [(spare["x"], spare["y"], spare["name"]) for spare in spares if spare["kind"] == kind]
        if not points or not cells:
            continue
        search = NearestSpare(points)
        worst = (-1.0, None, None)
        for name, x, y in cells:
            distance, spare = search.nearest(x, y)
            if distance > worst[0]:
                worst = (distance, name, spare)
        reach[kind] = worst
    report(f"{label}: measured {len(cells)} cells against {len(spares)} spares")
    return reach


def parse_region(text):
    try:
        values = [float(value) for value in text.split(",")]
    except ValueError:
        values = []
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise argparse.ArgumentTypeError(f"region {text} is not x0,y0,x1,y1 in um")
    return tuple(values)


class RegionAction(argparse.Action):
    def __call__(self, parser, namespace, value, option=None):
        namespace.regions.append({"box": value, "bar": None})


class BarAction(argparse.Action):
    def __call__(self, parser, namespace, value, option=None):
        if namespace.regions:
            if namespace.regions[-1]["bar"] is not None:
                parser.error("give one --max-reach after each --region")
            namespace.regions[-1]["bar"] = value
        else:
            if namespace.max_reach is not None:
                parser.error("give one --max-reach for the whole level, before any --region")
            namespace.max_reach = value


def main():
    parser = argparse.ArgumentParser(
        description="List the spare cells of a final DEF and measure how far every gate lies from each kind.",
        epilog="A --max-reach before any --region bars the whole level, and one after a --region bars "
               "that region, whose cells are measured against the spares inside it.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF for sizes (default: the kit's standard cells under PDK_ROOT)")
    parser.add_argument("--table", help="write the spare table to this file")
    parser.add_argument("--region", type=parse_region, action=RegionAction, metavar="X0,Y0,X1,Y1")
    parser.add_argument("--max-reach", type=float, action=BarAction, metavar="UM")
    parser.add_argument("--column-reach", type=float, metavar="UM",
                        help="bar the top's column, from the die's west edge to its westmost partition")
    parser.add_argument("--partition", default="crew_core", help="partition module (default: crew_core)")
    parser.set_defaults(regions=[], max_reach=None)
    args = parser.parse_args()
    for region in args.regions:
        if region["bar"] is None:
            parser.error("a --region needs its own --max-reach after it")

    failures = []
    try:
        lefs = args.lef or [os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                                         "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
        masters = read_lef(lefs)
        report(f"reading {args.def_file}")
        design, units, die, components, digest = read_def(args.def_file)
    except (MapError, OSError) as error:
        print(f"SPARE MAP FAIL: {error}")
        return 1
    report(f"{design}, {len(components)} components, SHA-256 {digest}")

    # sort the components
    spares = []
    cells = []
    left_out = {"fill": 0, "tap": 0, "diode": 0, "tie": 0}
    macros = {}
    partition_edges = []
    for name, master, x, y, orientation in components:
        spare = name.startswith("spare_")
        if master not in masters or masters[master][0].split()[0] in ("BLOCK", "PAD", "RING"):
            if spare:
                failures.append(f"spare {name} is a macro ({master})")
            macros[master] = macros.get(master, 0) + 1
            if master == args.partition and x is not None:
                partition_edges.append(x / units)
            continue
        lef_class, width, height = masters[master]
        if x is None:
            failures.append(f"{name} ({master}) is not placed")
            continue
        cx, cy = centre(x, y, orientation, (width, height), units)
        if spare:
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in KINDS:
                failures.append(f"spare {name} does not name a cluster and a known kind")
                continue
            kind = match.group(2)
            if master != KINDS[kind]:
                failures.append(f"spare {name} is {master}, not {KINDS[kind]}")
            spares.append({"name": name, "kind": kind, "master": master, "cluster": int(match.group(1)),
                           "x": cx, "y": cy, "orientation": orientation})
        elif lef_class in LEFT_OUT_CLASSES:
            left_out[LEFT_OUT_CLASSES[lef_class]] += 1
        elif TIE_MASTER.match(master):
            left_out["tie"] += 1
        else:
            cells.append((name, cx, cy))
    report(f"{len(spares)} spares in {len({spare['cluster'] for spare in spares})} clusters, "
           f"{len(cells)} registers and gates, "
           + ", ".join(f"{count} {group}" for group, count in left_out.items())
           + f", {sum(macros.values())} macros"
           + (" (" + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) + ")"
              if macros else ""))

    # spare table
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"# Spare cells of {design}, generated by scripts/spare_map.py from {args.def_file}\n")
            handle.write(f"# DEF SHA-256 {digest}; x and y are cell centres in um\n")
            handle.write(f"{'name':<24} {'kind':<6} {'master':<18} {'cluster':>7} {'x':>10} {'y':>10} orient\n")
            for spare in sorted(spares, key=lambda item: (item["cluster"], item["kind"], item["name"])):
                handle.write(f"{spare['name']:<24} {spare['kind']:<6} {spare['master']:<18} "
                             f"{spare['cluster']:>7} {spare['x']:>10.2f} {spare['y']:>10.2f} "
                             f"{spare['orientation']}\n")
        report(f"wrote {len(spares)} spares to {args.table}")

    # whole level, then each region
    scopes = [("level", None, args.max_reach)]
    for region in args.regions:
        scopes.append(("region " + ",".join(f"{value:g}" for value in region["box"]), region["box"],
                       region["bar"]))

    # The column's east edge is the partitions' west edge, read from the layout.
    if args.column_reach is not None:
        if not partition_edges:
            print(f"SPARE MAP FAIL: {design} holds no placed {args.partition}, so it has no column")
            return 1
        box = (die[0] / units, die[1] / units, min(partition_edges), die[3] / units)
        scopes.append(("column " + ",".join(f"{value:g}" for value in box), box, args.column_reach))
    for label, box, bar in scopes:
        if box:
            inside = lambda x, y: box[0] <= x <= box[2] and box[1] <= y <= box[3]
            scope_cells = [cell for cell in cells if inside(cell[1], cell[2])]
            scope_spares = [spare for spare in spares if inside(spare["x"], spare["y"])]
        else:
            scope_cells = cells
            scope_spares = spares
        reach = measure(scope_cells, scope_spares, label)
        print(f"\n  {label}\n  {'kind':<6} {'master':<18} {'spares':>6} {'reach um':>9}  farthest cell, nearest spare")
        for kind, master in KINDS.items():
            count = sum(1 for spare in scope_spares if spare["kind"] == kind)
            if kind in reach:
                distance, cell, spare = reach[kind]
                print(f"  {kind:<6} {master:<18} {count:>6} {distance:>9.1f}  {cell}, {spare}")
            else:
                print(f"  {kind:<6} {master:<18} {count:>6} {'-':>9}")
                failures.append(f"{label}: no spare of kind {kind}")
        print()
        if not scope_cells:
            failures.append(f"{label}: no register or gate to measure")
            continue
        if reach:
            kind = max(reach, key=lambda name: reach[name][0])
            distance, cell, spare = reach[kind]
            verdict = ""
            if bar is not None:
                verdict = f" against {bar:g} um, " + ("met" if distance <= bar else "over")
                if distance > bar:
                    failures.append(f"{label}: reach {distance:.1f} um over {bar:g} um at {cell} ({kind})")
            report(f"{label}: reach {distance:.1f} um, at {cell} to {kind} {spare}{verdict}")

    if failures:
        for failure in failures[:20]:
            report(f"ERROR: {failure}")
        faults = "1 fault" if len(failures) == 1 else f"{len(failures)} faults"
        print(f"SPARE MAP FAIL: {faults} on {design}, first: {failures[0]}")
        return 1
    print(f"SPARE MAP PASS: {len(spares)} spares of {len(KINDS)} kinds on {design}"
          + ("" if args.max_reach is not None or args.regions or args.column_reach is not None
             else ", no reach bar given"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
