#!/usr/bin/env python3
"""Supply straps as pins of a top's abstract"""

import argparse
import re
import sys
from decimal import Decimal

STRAP_LAYER = "TopMetal1"
WIRE_KEYS = ("ROUTED", "FIXED", "COVER", "SHIELD")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIE = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
LEF_UNITS = re.compile(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;\s*$")
LEF_SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;\s*$")
LEF_ORIGIN = re.compile(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;\s*$")
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
LEF_USE = re.compile(r"^\s*USE\s+(\S+)\s*;\s*$")
LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)")
LEF_RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


class StrapError(Exception):
    pass


def report(text):
    print(f"supply pins: {text}", flush=True)


def microns(value, units):
    """Format a length in microns without trailing zeros."""
    return format((Decimal(value) / units).normalize(), "f")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise StrapError(f"can't read {path}: {error.strerror}")


def special_statements(path):
    """Return the DEF's units, die box and the statements of SPECIALNETS."""
    lines = read_lines(path)
    units = None
    die = None
    start = None
    for number, line in enumerate(lines):
        match = UNITS.match(line)
        if match:
            units = int(match.group(1))
        match = DIE.match(line)
        if match:
            die = tuple(int(value) for value in match.groups())
        if re.match(r"^\s*SPECIALNETS\s+\d+\s*;", line):
            start = number + 1
            break
    if units is None or die is None or start is None:
        raise StrapError(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    tokens = []
    for line in lines[start:]:
        if re.match(r"^\s*END\s+SPECIALNETS\b", line):
            break
        tokens.extend(line.split())
    else:
        raise StrapError(f"{path}: no END SPECIALNETS")
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise StrapError(f"{path}: SPECIALNETS ends inside a statement")
    return units, die, statements


def read_wire(tokens, index, net):
    """Read one wire from its layer name on: return (layer, width, points, vias) and the next index."""
    layer = tokens[index]
    width = int(tokens[index + 1])
    index += 2
    while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in WIRE_OPTIONS:
        index += 3
    points = []
    vias = 0
    while index < len(tokens) and tokens[index] not in ("+", "NEW"):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) != 2:
                raise StrapError(f"net {net}: a point of a {layer} wire has {len(values)} values")
            previous = points[-1] if points else (None, None)
            point = tuple(previous[axis] if value == "*" else int(value) for axis, value in enumerate(values))
            if None in point:
                raise StrapError(f"net {net}: a {layer} wire starts with '*'")
            points.append(point)
            index = end + 1
        elif token == "MASK":
            index += 2
        elif token == "DO":
            vias += 1
            index += 7
        else:
            vias += 1
            index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS else 1
    return (layer, width, points, vias), index


def read_straps(path):
    """Return the DEF's units, die box and each supply net's strap segments on the strap layer."""
    units, die, statements = special_statements(path)
    segments = {}
    for statement in statements:
        if len(statement) < 2 or statement[0] != "-":
            raise StrapError(f"{path}: unread statement in SPECIALNETS: {' '.join(statement[:6])}")
        net = statement[1]
        use = None
        wires = []
        index = 2
        while index < len(statement):
            token = statement[index]
            if token == "(":
                index = statement.index(")", index) + 1
                continue
            if token != "+" or index + 1 >= len(statement):
                raise StrapError(f"net {net}: unread token {token}")
            key = statement[index + 1]
            if key == "USE":
                use = statement[index + 2]
                index += 3
            elif key in WIRE_KEYS:
                index += 3 if key == "SHIELD" else 2
                wire, index = read_wire(statement, index, net)
                wires.append(wire)
                while index < len(statement) and statement[index] == "NEW":
                    wire, index = read_wire(statement, index + 1, net)
                    wires.append(wire)
            elif key in ("RECT", "POLYGON"):
                if statement[index + 2] == STRAP_LAYER:
                    raise StrapError(f"net {net}: a {key} on {STRAP_LAYER}, which is read only as wires")
                index += 3
            else:
                index += 2

            # Skip the values of every other key up to the next one.
            if key not in WIRE_KEYS:
                while index < len(statement) and statement[index] != "+":
                    index += 1

        # Keep the upright straps.
        for layer, width, points, vias in wires:
            if layer != STRAP_LAYER:
                continue
            if vias or len(points) != 2:
                raise StrapError(f"net {net}: a {layer} wire with {len(points)} points and {vias} vias")
            (x0, y0), (x1, y1) = points
            if x0 != x1 or width % 2:
                raise StrapError(f"net {net}: {layer} wire ({x0} {y0}) ({x1} {y1}) width {width}"
                                 " is not an upright strap")
            if use not in ("POWER", "GROUND"):
                raise StrapError(f"net {net}: {layer} wires on a net of use {use}")
            segments.setdefault(net, []).append((x0, width, min(y0, y1), max(y0, y1)))
    return units, die, segments


def merge_straps(segments):
    """Join the pieces of each strap: {net: [(x0, y0, x1, y1)]} in DEF units."""
    straps = {}
    for net, pieces in segments.items():
        merged = []
        for x, width, y0, y1 in sorted(pieces):
            if merged and merged[-1][0] == x and merged[-1][1] == width and y0 <= merged[-1][3]:
                merged[-1][3] = max(merged[-1][3], y1)
            else:
                merged.append([x, width, y0, y1])
        straps[net] = [(x - width // 2, y0, x + width // 2, y1) for x, width, y0, y1 in merged]
    boxes = [(box, net) for net, net_straps in straps.items() for box in net_straps]
    for index, (box, net) in enumerate(boxes):
        for other, other_net in boxes[index + 1:]:
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                raise StrapError(f"straps of {net} and {other_net} overlap at x = {box[0]} and {other[0]}")
    return straps


def rewrite_lef(path, straps, def_units, die, source_name):
    """Return the abstract's lines with each supply pin's strap-layer shapes replaced by the straps."""
    lines = read_lines(path)
    units = None
    size = None
    for line in lines:
        match = LEF_UNITS.match(line)
        if match:
            units = int(match.group(1))
        match = LEF_SIZE.match(line)
        if match:
            size = (Decimal(match.group(1)), Decimal(match.group(2)))
        match = LEF_ORIGIN.match(line)
        if match and (Decimal(match.group(1)), Decimal(match.group(2))) != (0, 0):
            raise StrapError(f"{path}: ORIGIN {match.group(1)} {match.group(2)} is not handled")
    if units is None or size is None:
        raise StrapError(f"{path}: no DATABASE MICRONS or SIZE")
    die_size = (Decimal(die[2] - die[0]) / def_units, Decimal(die[3] - die[1]) / def_units)
    if size != die_size:
        raise StrapError(f"{path}: SIZE {size[0]} BY {size[1]} differs from the DEF's die {die_size[0]} x {die_size[1]}")

    # Shift the straps to the macro's origin, the die's lower-left corner.
    pin_boxes = {}
    for net, net_straps in straps.items():
        pin_boxes[net] = []
        for box in net_straps:
            shifted = (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])
            for value in shifted:
                if (value * units) % def_units:
                    raise StrapError(f"strap of {net} at {value} DEF units is off the abstract's grid")
            pin_boxes[net].append(tuple(value * units // def_units for value in shifted))

    output = []
    written = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = LEF_PIN.match(line)
        if not match:
            if re.match(r"^\s*OBS\s*$", line):
                for obstruction in lines[index:]:
                    layer = LEF_LAYER.match(obstruction)
                    if layer and layer.group(1) == STRAP_LAYER:
                        raise StrapError(f"{path}: a {STRAP_LAYER} blockage, which would cover the pins")
                    if re.match(r"^\s*END\s*$", obstruction):
                        break
            output.append(line)
            index += 1
            continue
        name = match.group(1)
        end = index + 1
        while end < len(lines) and not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            raise StrapError(f"{path}: pin {name} has no END")
        block = lines[index:end + 1]
        uses = [use.group(1) for use in map(LEF_USE.match, block) if use]
        if uses not in (["POWER"], ["GROUND"]):
            output.extend(block)
            index = end + 1
            continue
        if name not in pin_boxes:
            raise StrapError(f"{path}: supply pin {name} has no {STRAP_LAYER} strap in the DEF")
        output.extend(rewrite_pin(name, block, pin_boxes[name], units))
        written.add(name)
        index = end + 1
    missing = sorted(set(pin_boxes) - written)
    if missing:
        raise StrapError(f"{path}: no supply pin for the straps of {', '.join(missing)}")
    header = f"# supply pins: every {STRAP_LAYER} strap over its whole length, from {source_name}"
    first = next(number for number, line in enumerate(output) if not line.startswith("#"))
    return output[:first] + [header] + output[first:]


def rewrite_pin(name, block, boxes, units):
    """Replace the strap-layer shapes of one supply pin by whole straps."""
    kept = []
    old = []
    layer = None
    insert_at = None
    indent = None
    for line in block:
        match = LEF_LAYER.match(line)
        if match:
            layer = match.group(1)
            if layer == STRAP_LAYER:
                if insert_at is None:
                    insert_at = len(kept)
                    kept.append(line)
                continue
            kept.append(line)
            continue
        if re.match(r"^\s*(END|PORT)\s*$", line):
            layer = None
            kept.append(line)
            continue
        if layer == STRAP_LAYER:
            match = LEF_RECT.match(line)
            if not match:
                raise StrapError(f"pin {name}: unread {STRAP_LAYER} line: {line.strip()}")
            indent = match.group(1)
            old.append(tuple(int(Decimal(value) * units) for value in match.groups()[1:]))
            continue
        kept.append(line)
    if insert_at is None:
        raise StrapError(f"pin {name} has no {STRAP_LAYER} shape in the abstract")

    # Every shape that the abstract gave must lie on one of the straps.
    for box in old:
        if not any(s[0] <= box[0] and box[2] <= s[2] and s[1] <= box[1] and box[3] <= s[3] for s in boxes):
            raise StrapError(f"pin {name}: abstract shape {box} in database units lies on no strap")
    rects = [f"{indent}RECT  {' '.join(microns(value, units) for value in box)} ;"
             for box in sorted(boxes, key=lambda box: -box[0])]
    whole = sum(1 for box in old if box in boxes)
    report(f"{name}: {len(boxes)} straps, of which {whole} were pins over their whole length;"
           f" {len(old)} shapes before, {len(rects)} after")
    return kept[:insert_at + 1] + rects + kept[insert_at + 1:]


def main(argv):
    parser = argparse.ArgumentParser(description="Give every supply strap of a top as a pin of its abstract.")
    parser.add_argument("layout", help="final DEF of the top")
    parser.add_argument("abstract", nargs="?", help="abstract LEF that the views step wrote")
    parser.add_argument("output", nargs="?", help="abstract LEF to write")
    parser.add_argument("--list", action="store_true", help="print the straps of each net and stop")
    arguments = parser.parse_args(argv[1:])
    try:
        report(f"reading straps from {arguments.layout}")
        units, die, segments = read_straps(arguments.layout)
        straps = merge_straps(segments)
        if not straps:
            raise StrapError(f"{arguments.layout}: no {STRAP_LAYER} strap on a supply net")
        for net in sorted(straps):
            report(f"{net}: {len(segments[net])} {STRAP_LAYER} wires, {len(straps[net])} straps")
        if arguments.list:
            for net in sorted(straps):
                for x0, y0, x1, y1 in straps[net]:
                    print(f"{net} x {microns((x0 + x1) // 2, units)} width {microns(x1 - x0, units)}"
                          f" y {microns(y0, units)} to {microns(y1, units)}")
            return 0
        if not arguments.abstract or not arguments.output:
            parser.error("give the abstract and the output LEF, or --list")
        source_name = arguments.layout.rsplit("/", 1)[-1]
        lines = rewrite_lef(arguments.abstract, straps, units, die, source_name)
    except StrapError as error:
        report(f"ERROR: {error}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    report(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
