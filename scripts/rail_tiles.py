#!/usr/bin/env python3
"""Scale factors from sign-off's grid load to the full-load window"""

import argparse
import math
import re
import sys


def fail(text):
    print(f"rail_tiles: ERROR: {text}")
    print("RAIL SCALES FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def nominal_volts(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line)
            if found:
                return float(found.group(1))
    fail(f"{path} gives no nom_voltage")


def read_timer(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            try:
                if len(words) != 5 or words[3] not in ("cell", "sram") or not math.isfinite(float(words[4])):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            cells[(words[0], plain(words[1]))] = (words[3], float(words[4]))
    if not cells:
        fail(f"{path} lists no cells")
    return cells


def read_signoff(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                power[plain(words[0])] = 1e3 * float(words[-1])
                if len(words) != len(header) or not math.isfinite(power[plain(words[0])]):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    return power


def read_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_places(path, sizes):
    places = {}
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                continue
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = inside and re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name, master, x, y, orientation = found.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                places[plain(name)] = (float(x) / units + width / 2, float(y) / units + height / 2)
    if units is None or not places:
        fail(f"{path}: no units or no placed components")
    return places


def round_up(value):
    return math.ceil(100 * value - 1e-9) / 100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the partition's sign-off folder")
    parser.add_argument("--typ", required=True, help="the timer's full-load cell table at the typical corner")
    parser.add_argument("--fast", required=True, help="the timer's full-load cell table at the fast corner")
    parser.add_argument("--sram-edges", required=True, help="the power check's SRAM prices by clock edge")
    parser.add_argument("--typ-liberty", required=True)
    parser.add_argument("--fast-liberty", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tile", type=float, required=True, help="tile size in um")
    parser.add_argument("--least-share", type=float, default=0.25,
                        help="least tile current, as a share of the mean tile's, whose ratio counts")
    parser.add_argument("--tiles", help="table of every tile")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # inputs
    try:
        typ_volts = nominal_volts(arguments.typ_liberty)
        fast_volts = nominal_volts(arguments.fast_liberty)
        typ = read_timer(arguments.typ)
        fast = read_timer(arguments.fast)
        signoff = read_signoff(f"{arguments.signoff}/power/instances.tsv")
        places = read_places(f"{arguments.signoff}/layout/final.def", read_sizes(arguments.cell_lef))
        edges = {}
        with open(arguments.sram_edges) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                try:
                    if len(words) != 3 or not math.isfinite(float(words[2])):
                        raise ValueError
                except ValueError:
                    fail(f"{arguments.sram_edges}:{number}: unparsed line: {line.strip()}")
                partition = words[0].partition(".")[0]
                edges[partition] = edges.get(partition, 0.0) + float(words[2])
    except (OSError, ValueError) as error:
        fail(str(error))
    print(f"rail_tiles: typical {typ_volts:g} V, fast {fast_volts:g} V")

    # partitions against sign-off's load
    if set(typ) != set(fast):
        fail("the typical and fast tables list different cells")
    partitions = sorted({partition for partition, name in typ})
    for partition in partitions:
        names = {name for part, name in typ if part == partition}
        if names - set(signoff):
            fail(f"{partition}: {len(names - set(signoff))} cells of the timer have no load in sign-off")
        # Fill cells stand in the layout alone and draw nothing.
        loaded = [name for name in set(signoff) - names if signoff[name] != 0]
        if loaded:
            fail(f"{partition}: {len(loaded)} cells of sign-off's load are not in the netlist, first {loaded[0]}")
        if partition not in edges:
            fail(f"{arguments.sram_edges} prices no SRAM of {partition}")
    if set(edges) != set(partitions):
        fail(f"{arguments.sram_edges} names partitions {sorted(edges)}, the timer {partitions}")
    kinds = {name: kind for (part, name), (kind, value) in typ.items() if part == partitions[0]}
    signoff_cells = sum(value for name, value in signoff.items() if kinds.get(name) == "cell")
    signoff_srams = sum(value for name, value in signoff.items() if kinds.get(name) == "sram")
    print(f"rail_tiles: sign-off load, cells {signoff_cells:.3f} mW, SRAMs {signoff_srams:.3f} mW")

    def total(table, partition, kind):
        return sum(value for (part, name), (cell_kind, value) in table.items() if part == partition and cell_kind == kind)

    print(f"  {'partition':<10} {'cells typ':>10} {'cells fast':>10} {'SRAMs typ':>10} {'SRAMs fast':>10}"
          f" {'SRAM edges':>10}")
    for partition in partitions:
        print(f"  {partition:<10} {total(typ, partition, 'cell'):10.3f} {total(fast, partition, 'cell'):10.3f}"
              f" {total(typ, partition, 'sram'):10.3f} {total(fast, partition, 'sram'):10.3f}"
              f" {edges[partition]:10.3f}")
    worst = max(partitions, key=lambda partition: total(typ, partition, "cell"))
    print(f"rail_tiles: worst partition instance {worst}")

    # tiles of the worst instance
    signoff_amperes = {}
    full_amperes = {}
    for name, kind in kinds.items():
        if kind != "cell":
            continue
        if name not in places:
            fail(f"cell {name} is not placed in the layout")
        x, y = places[name]
        tile = (math.floor(x / arguments.tile), math.floor(y / arguments.tile))
        signoff_amperes[tile] = signoff_amperes.get(tile, 0.0) + signoff[name] / typ_volts
        full_amperes[tile] = full_amperes.get(tile, 0.0) + fast[(worst, name)][1] / fast_volts
    mean = sum(signoff_amperes.values()) / len(signoff_amperes)
    counted = [tile for tile, amperes in signoff_amperes.items() if amperes >= arguments.least_share * mean]
    ratios = {tile: full_amperes[tile] / signoff_amperes[tile] for tile in signoff_amperes if signoff_amperes[tile] > 0}
    worst_tile = max(counted, key=ratios.get)
    whole = (total(fast, worst, "cell") / fast_volts) / (signoff_cells / typ_volts)
    print(f"rail_tiles: cell current ratio, whole partition {whole:.3f}")
    print(f"rail_tiles: {len(counted)} of {len(signoff_amperes)} tiles of {arguments.tile:g} um carry"
          f" {100 * arguments.least_share:.0f}% of the mean tile's current or more;"
          f" worst ratio {ratios[worst_tile]:.3f} in the tile at x {worst_tile[0] * arguments.tile:g},"
          f" y {worst_tile[1] * arguments.tile:g} um")
    if arguments.tiles:
        with open(arguments.tiles, "w") as handle:
            handle.write("# x_um y_um signoff_mA full_load_fast_mA ratio counted\n")
            for tile in sorted(signoff_amperes):
                handle.write(f"{tile[0] * arguments.tile:g} {tile[1] * arguments.tile:g}"
                             f" {signoff_amperes[tile]:.6f} {full_amperes[tile]:.6f}"
                             f" {ratios.get(tile, 0.0):.4f} {'yes' if tile in counted else 'no'}\n")

    # SRAMs
    # The timer prices an SRAM clock from independent enables, so the SRAM
    # load takes the power check's price by clock edge at the typical corner,
    # raised by the timer's ratio between the fast and typical corners.
    sram_partition = max(partitions, key=edges.get)
    corner_ratio = total(fast, sram_partition, "sram") / total(typ, sram_partition, "sram")
    sram_ratio = (edges[sram_partition] * corner_ratio / fast_volts) / (signoff_srams / typ_volts)
    print(f"rail_tiles: SRAMs of {sram_partition}, {edges[sram_partition]:.3f} mW by edges,"
          f" fast over typical {corner_ratio:.4f}, current ratio {sram_ratio:.3f}")

    # factors, rounded up to 0.01
    scale_rails = round_up(ratios[worst_tile])
    scale_srams = round_up(sram_ratio)
    with open(arguments.out, "w") as handle:
        handle.write(f"# written by scripts/rail_tiles.py from {arguments.signoff}, {arguments.fast}"
                     f" and {arguments.sram_edges}\n")
        handle.write(f"scale_rails {scale_rails:.2f}\n")
        handle.write(f"scale_srams {scale_srams:.2f}\n")
    print(f"rail_tiles: scale_rails {scale_rails:.2f}, scale_srams {scale_srams:.2f}, written to {arguments.out}")
    print("RAIL SCALES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
