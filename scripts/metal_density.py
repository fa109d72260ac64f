"""Metal density of final GDS files"""

import argparse
import json
import os
import re
import sys

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
LAYER_MAP = os.path.join(KLAYOUT_TECH, "tech", "sg13g2.map")
RULE_DECKS = os.path.join(KLAYOUT_TECH, "tech", "drc", "rule_decks")
RULE_VALUES = [
    os.path.join(RULE_DECKS, "sg13g2_tech_default.json"),
    os.path.join(KLAYOUT_TECH, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json"),
]
DENSITY_DECK = os.path.join(RULE_DECKS, "density.drc")

# layer name, rule prefix in the deck, minimum and maximum rule letters
LAYERS = [
    ("Metal1", "M1", "M1", "j", "k"),
    ("Metal2", "M2", "Mn", "j", "k"),
    ("Metal3", "M3", "Mn", "j", "k"),
    ("Metal4", "M4", "Mn", "j", "k"),
    ("Metal5", "M5", "Mn", "j", "k"),
    ("TopMetal1", "TM1", "TM1", "c", "d"),
    ("TopMetal2", "TM2", "TM2", "c", "d"),
]


def fail(message):
    print(f"metal density: {message}", flush=True)
    sys.exit(1)


def layer_numbers():
    """Drawing and fill layers of each metal from the kit's layer map."""
    numbers = {}
    with open(LAYER_MAP) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, purposes, layer, datatype = fields
            purposes = purposes.split(",")
            if "NET" in purposes:
                numbers.setdefault(name, {})["drawing"] = (int(layer), int(datatype))
            elif "FILL" in purposes:
                numbers.setdefault(name, {})["fill"] = (int(layer), int(datatype))
    for name, *_ in LAYERS:
        if "drawing" not in numbers.get(name, {}):
            fail(f"no drawing layer of {name} in {LAYER_MAP}")
    return numbers


def density_rules():
    """Global density limits and the layout rules' sections that state them."""
    values = {}
    for path in RULE_VALUES:
        if os.path.exists(path):
            with open(path) as handle:
                values.update(json.load(handle)["drc_rules"])
    with open(DENSITY_DECK) as handle:
        deck = handle.read()
    rules = {}
    for name, short, key, low, high in LAYERS:
        limits = []
        for letter in (low, high):
            value = values.get(f"{key}_{letter}")
            if value is None:
                fail(f"no rule {key}_{letter} in the rule values")
            pattern = r'"(\d+\.\d+)\. (?:%s|M#\{met_no\})\.%s: ' % (short, letter)
            section = re.search(pattern, deck)
            if not section:
                fail(f"no section for {short}.{letter} in {DENSITY_DECK}")
            limits.append((f"{short}.{letter}", float(value), section.group(1)))
        rules[name] = limits
    window = {"size": float(values["MFil_h_w"]), "low": float(values["MFil_h"]), "high": float(values["MFil_k"])}
    section = re.search(r'"(\d+\.\d+)\. M#\{metalfiller_no\}Fil\.h: ', deck)
    if not section:
        fail(f"no section for MFil.h in {DENSITY_DECK}")
    window["section"] = section.group(1)
    return rules, window


def window_boxes(bounds, size):
    """Windows stepped by half their edge, with a last row and column flush
    with the top and right edges, as the kit's deck places them."""
    step = size // 2
    boxes = []
    for axis_start, axis_length in ((bounds.left, bounds.width()), (bounds.bottom, bounds.height())):
        starts = list(range(axis_start, axis_start + max(axis_length - size, 0) + 1, step))
        if starts[-1] + size < axis_start + axis_length:
            starts.append(axis_start + axis_length - size)
        boxes.append(starts)
    return [db.Box(x, y, x + size, y + size) for x in boxes[0] for y in boxes[1]]


def measure(path, numbers, window):
    """Global density of each metal, and the least and most in any window on
    the layers that the window rule covers."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    store = db.DeepShapeStore()
    bounds = top.bbox()
    area = bounds.area()
    print(f"metal density: {path}, top cell {top.name}, "
          f"{bounds.width() * layout.dbu:.1f} um by {bounds.height() * layout.dbu:.1f} um", flush=True)
    boxes = window_boxes(bounds, int(round(window["size"] / layout.dbu)))
    result = {}
    for name, _, key, *_ in LAYERS:
        parts = []
        for purpose in ("drawing", "fill"):
            if purpose in numbers[name]:
                index = layout.find_layer(*numbers[name][purpose])
                if index is not None:
                    parts.append(db.Region(top.begin_shapes_rec(index), store))
        if not parts:
            result[name] = (0.0, None, None)
            print(f"metal density: {name} has no shapes", flush=True)
            continue
        merged = parts[0]
        for part in parts[1:]:
            merged = merged + part
        merged = merged.merged()
        density = merged.area() / area
        covered = []
        if key in ("M1", "Mn"):
            # Sum each window's area on the flattened merged layer, which is
            # far faster than a boolean operation per window.
            merged.flatten()
            covered = [merged.area(box) / box.area() for box in boxes]
        least = min(covered) if covered else None
        most = max(covered) if covered else None
        text = f", {len(covered)} windows {least:.1%} to {most:.1%}" if covered else ""
        print(f"metal density: {name} {density:.1%}{text}", flush=True)
        result[name] = (density, least, most)
    return result


def main():
    parser = argparse.ArgumentParser(description="Metal density of final GDS files")
    parser.add_argument("layouts", nargs="+", metavar="LABEL=GDS")
    parser.add_argument("--csv", help="write the table to this file")
    arguments = parser.parse_args()

    numbers = layer_numbers()
    rules, window = density_rules()
    for name, *_ in LAYERS:
        text = ", ".join(f"{rule} {value:.0%} (section {section})" for rule, value, section in rules[name])
        print(f"metal density: {name} on {numbers[name]['drawing']}, limits {text}", flush=True)
    print(f"metal density: Metal1 to Metal5 in any {window['size']:.0f} um window, "
          f"MFil.h {window['low']:.0%} and MFil.k {window['high']:.0%} (section {window['section']})", flush=True)

    table = {}
    for entry in arguments.layouts:
        label, _, path = entry.partition("=")
        if not path or not os.path.exists(path):
            fail(f"no layout {entry}")
        table[label] = measure(path, numbers, window)

    rows = [["layer", "global limits", "window limits"]]
    for label in table:
        rows[0] += [f"{label} global", f"{label} windows"]
    for name, _, key, *_ in LAYERS:
        (low_rule, low, _), (high_rule, high, _) = rules[name]
        limits = f"{window['low']:.0%} to {window['high']:.0%}" if key in ("M1", "Mn") else "-"
        row = [name, f"{low:.0%} to {high:.0%}", limits]
        for label in table:
            density, least, most = table[label][name]
            row.append(f"{density:.1%}")
            row.append(f"{least:.1%} to {most:.1%}" if least is not None else "-")
        rows.append(row)
    for row in rows:
        print("  ".join(f"{cell:<16}" for cell in row))
    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            for row in rows:
                handle.write(",".join(row) + "\n")


if __name__ == "__main__":
    main()
