#!/usr/bin/env python3
"""Routing shapes changed per layer between two DEFs of one layout.

Counts the wires, patches and vias of every net, special nets included,
that are only in the first DEF (removed) or only in the second (added), by
metal layer and by via (cut) layer, and the nets whose shapes changed.

Usage: layer_changes.py --lef TECH.lef --before START.def --after FINAL.def --out TABLE.txt
"""

import argparse
import collections
import re
import sys

KEYWORDS = {'USE', 'SOURCE', 'WEIGHT', 'PROPERTY', 'NONDEFAULTRULE', 'ORIGINAL', 'PATTERN',
            'ESTCAP', 'FIXEDBUMP', 'FREQUENCY', 'VOLTAGE', 'SHIELDNET', 'SUBNET'}
TOKEN = re.compile(r'\(|\)|;|[^\s();]+')


def fail(message):
    print(f'layer_changes: ERROR: {message}')
    sys.exit(1)


def lef_layers(path):
    """Routing and cut layers in order, and each via's cut layer"""
    layers = {}
    vias = {}
    text = open(path).read()
    for match in re.finditer(r'^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        kind = re.search(r'^\s*TYPE\s+(\S+)\s*;', match.group(2), re.M)
        if kind and kind.group(1) in ('ROUTING', 'CUT'):
            layers[match.group(1)] = kind.group(1)
    for match in re.finditer(r'^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\s*$', text, re.M | re.S | re.I):
        vias[match.group(1)] = via_cut(match.group(1), re.findall(r'^\s*LAYER\s+(\S+)\s*;', match.group(2), re.M),
                                       layers)
    if not layers:
        fail(f'{path}: no routing or cut layer')
    return layers, vias


def via_cut(name, names, layers):
    cuts = sorted({layer for layer in names if layers.get(layer) == 'CUT'})
    if len(cuts) != 1:
        fail(f'via {name} has {len(cuts)} cut layers')
    return cuts[0]


def def_vias(text, layers):
    vias = {}
    section = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS', text, re.M | re.S)
    if section:
        for entry in section.group(1).split(';'):
            head = re.match(r'\s*- (\S+)(.*)', entry, re.S)
            if not head:
                continue
            names = re.findall(r'\+ RECT (\S+)|\+ POLYGON (\S+)', head.group(2))
            names = [first or second for first, second in names]
            rule = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', head.group(2))
            if rule:
                names += list(rule.groups())
            vias[head.group(1)] = via_cut(head.group(1), sorted(set(names)), layers)
    return vias


def shapes(path, layers, lef_vias):
    """Counter of (layer, net, shape) of the routed wiring of every net"""
    text = open(path).read()
    vias = dict(lef_vias)
    vias.update(def_vias(text, layers))
    counter = collections.Counter()
    for section in ('SPECIALNETS', 'NETS'):
        match = re.search(rf'^{section} \d+ ;\n(.*?)^END {section}', text, re.M | re.S)
        if not match:
            fail(f'{path}: no {section} section')
        for entry in match.group(1).split(';\n'):
            head = re.match(r'\s*- (\S+)(.*)', entry, re.S)
            if head:
                wiring(section, head.group(1), head.group(2), layers, vias, counter, path)
    return counter


def wiring(section, net, body, layers, vias, counter, path):
    tokens = TOKEN.findall(body)
    index = 0
    layer = None
    point = None
    width = None
    shape = None
    while index < len(tokens):
        token = tokens[index]
        if token in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'NEW'):
            layer = tokens[index + 1]
            if layer not in layers:
                fail(f'{path}: net {net}: unknown layer {layer}')
            point = None
            width = None
            shape = None
            index += 2
            if section == 'SPECIALNETS' and index < len(tokens) and tokens[index].isdigit():
                width = tokens[index]
                index += 1
            continue
        if token == '+':
            keyword = tokens[index + 1]
            if keyword == 'SHAPE':
                shape = tokens[index + 2]
                index += 3
                continue
            if keyword in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                index += 1
                continue
            layer = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if token == '(':
            end = tokens.index(')', index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                fail(f'{path}: net {net}: unread point {values}')
            x = values[0] if values[0] != '*' else point[0]
            y = values[1] if values[1] != '*' else point[1]
            new = (x, y)
            if point is not None:
                counter[(layer, net, ('wire', width, shape, min(point, new), max(point, new)) + tuple(values[2:]))] += 1
            point = new
            index = end + 1
            continue
        if token == 'RECT':
            end = tokens.index(')', index)
            counter[(layer, net, ('rect', point, tuple(tokens[index + 2:end])))] += 1
            index = end + 1
            continue
        if token in ('MASK', 'STYLE', 'TAPERRULE'):
            index += 2
            continue
        if token in ('TAPER', 'VIRTUAL'):
            index += 1
            continue
        if token in KEYWORDS:
            layer = None
            index += 1
            continue
        if token in vias:
            if point is None:
                fail(f'{path}: net {net}: via {token} without a point')
            counter[(vias[token], net, ('via', token, point))] += 1
            index += 1
            continue
        if token == 'DO':
            index += 7
            continue
        fail(f'{path}: net {net}: unread word {token}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--lef', required=True, help='the kit\'s technology LEF')
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    layers, vias = lef_layers(args.lef)
    print(f'layer_changes: reading {args.before}')
    before = shapes(args.before, layers, vias)
    print(f'layer_changes: reading {args.after}')
    after = shapes(args.after, layers, vias)
    removed = before - after
    added = after - before
    lines = [f'# Generated by scripts/layer_changes.py from {args.before} and {args.after}',
             f'{"layer":<12}{"kind":<9}{"before":>10}{"after":>10}{"removed":>10}{"added":>10}']
    totals = collections.Counter()
    for name, kind in layers.items():
        count = {label: sum(value for key, value in counter.items() if key[0] == name)
                 for label, counter in (('before', before), ('after', after), ('removed', removed), ('added', added))}
        totals.update({label: value for label, value in count.items() if label in ('removed', 'added')})
        lines.append(f'{name:<12}{kind.lower():<9}{count["before"]:>10}{count["after"]:>10}'
                     f'{count["removed"]:>10}{count["added"]:>10}')
    nets = sorted({key[1] for key in list(removed) + list(added)})
    lines.append(f'shapes removed {totals["removed"]}, added {totals["added"]}, on {len(nets)} nets')
    lines += [f'  {net}' for net in nets]
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:len(layers) + 3]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
