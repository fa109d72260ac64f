#!/usr/bin/env python3
"""Functional patch on spare cells.

cone:   writes the new gates of a functional patch (scripts/eco_patch.py's
        Tcl) as a small Verilog module of Liberty functions, with a port map
        and the list of Liberty cells that are no spare kind, so that
        synthesis maps the cone onto the spare kinds alone.
assign: proves the mapped cone equal to the patch, gives each gate of it
        the nearest free spare of its kind in a layout (DEF), then moves
        gates between free spares while that shortens the cone's nets, and
        writes a Tcl file of spare_net, spare_wire, spare_connect and
        spare_release calls for the layout step, with a summary of the
        distances and of the kinds that run short near the logic.

Usage: eco_spares.py cone --patch PATCH.tcl --lib A.lib --verilog CONE.v
                          --ports CONE.json --dont-use DONT_USE.txt
       eco_spares.py assign --patch PATCH.tcl --mapped MAPPED.v --ports CONE.json
                            --lib A.lib --def START.def --lef CELLS.lef
                            --tcl SPARES.tcl --summary SPARES.txt [--reach 150]
"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import numpy as np  # noqa: E402
from eco_patch import compile_function, parse_liberty, parse_netlist, pin_direction  # noqa: E402

MODULE = 'spare_cone'
OUTPUT = 'enable'
NET_PREFIX = 'mo_'

# spare kinds of logic and their masters
KINDS = {
    'sg13g2_inv_1': 'inv',
    'sg13g2_nand2_1': 'nand2',
    'sg13g2_nand3_1': 'nand3',
    'sg13g2_nand4_1': 'nand4',
    'sg13g2_nor2_1': 'nor2',
    'sg13g2_nor3_1': 'nor3',
    'sg13g2_nor4_1': 'nor4',
    'sg13g2_a21oi_1': 'a21oi',
    'sg13g2_o21ai_1': 'o21ai',
    'sg13g2_mux2_1': 'mux2',
    'sg13g2_buf_2': 'buf',
}
SPARE = re.compile(r'spare_(c\d{2,})_([a-z0-9]+)_(\d+)$')


def fail(message):
    print(f'eco_spares: ERROR: {message}')
    sys.exit(1)


# patch of scripts/eco_patch.py

def tcl_words(line):
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == '{':
            depth = 0
            for end in range(index, len(line)):
                depth += {'{': 1, '}': -1}.get(line[end], 0)
                if depth == 0:
                    break
            else:
                fail(f'unbalanced braces: {line}')
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[index:end])
            index = end
    return words


def read_patch(path):
    added, connects, removed = [], [], []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words = tcl_words(line)
        if words[0] == 'eco_add' and len(words) == 4:
            pins = tcl_words(words[3])
            added.append((words[1], words[2], {pins[i]: pins[i + 1] for i in range(0, len(pins), 2)}))
        elif words[0] == 'eco_connect' and len(words) == 4:
            connects.append((words[1], words[2], words[3]))
        elif words[0] == 'eco_remove' and len(words) == 2:
            removed.append(words[1])
        else:
            fail(f'unread line in {path}: {line}')
    if not added or not connects:
        fail(f'{path} adds or connects nothing')
    return added, connects, removed


def patch_nets(added, cells):
    """New nets (driven by added gates) and released nets that they read"""
    driven = set()
    for inst, cell, pins in added:
        if cell not in cells:
            fail(f'cell {cell} of {inst} is in no Liberty file')
        for pin, net in pins.items():
            if pin_direction(cells[cell], pin) == 'output':
                driven.add(net)
    released = sorted({net for _, cell, pins in added for pin, net in pins.items()
                       if pin_direction(cells[cell], pin) != 'output' and net not in driven})
    return driven, released


# cone

def verilog_expression(function, pins):
    def name(match):
        return pins[match.group(0)]
    expression = re.sub(r'[A-Za-z_]\w*', name, function)
    return expression.replace('!', '~').replace('*', ' & ').replace('+', ' | ')


def write_cone(args):
    cells = parse_liberty(args.lib)
    added, connects, _ = read_patch(args.patch)
    driven, released = patch_nets(added, cells)
    outputs = sorted({net for _, _, net in connects})
    if len(outputs) != 1 or outputs[0] not in driven:
        fail(f'the patch connects {len(outputs)} new nets, expected the one enable')
    ports = {f'released_{index}': net for index, net in enumerate(released)}
    local = {net: port for port, net in ports.items()}
    local[outputs[0]] = OUTPUT
    wires = sorted(net for net in driven if net not in local)
    for index, net in enumerate(wires):
        local[net] = f'cone_{index}'
    lines = [f'// Generated by scripts/eco_spares.py from {args.patch}',
             f'module {MODULE} (',
             ',\n'.join(f'  input {port}' for port in ports) + f',\n  output {OUTPUT}',
             ');']
    lines += [f'  wire {name};' for name in (local[net] for net in wires)]
    # A gate that is a spare kind already is instantiated, so that synthesis
    # keeps it, and only the others are mapped. Mapped whole for area, the
    # interval patch became a deeper chain whose gates lay in four clusters.
    for inst, cell, pins in added:
        if cell in KINDS:
            connections = ', '.join(f'.{pin}({local[net]})' for pin, net in sorted(pins.items()))
            lines.append(f'  {cell} {inst} ({connections});')
            continue
        for pin, net in pins.items():
            if pin_direction(cells[cell], pin) != 'output':
                continue
            function = cells[cell]['pins'][pin][1]
            if not function:
                fail(f'{cell}/{pin} has no function')
            inputs = {name: local[pins[name]] for name in re.findall(r'[A-Za-z_]\w*', function)}
            lines.append(f'  assign {local[net]} = {verilog_expression(function, inputs)};  // {inst} {cell}')
    lines.append('endmodule')
    with open(args.verilog, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    with open(args.ports, 'w') as out:
        json.dump({'module': MODULE, 'ports': ports, OUTPUT: outputs[0],
                   'patch': {'added': len(added), 'connects': connects}}, out, indent=1)
    dont_use = sorted(cell for cell in cells if cell not in KINDS)
    with open(args.dont_use, 'w') as out:
        out.write('\n'.join(dont_use) + '\n')
    print(f'eco_spares: cone of {len(added)} gates, {len(ports)} released nets in, '
          f'{len(cells) - len(dont_use)} spare masters of {len(cells)} cells allowed')
    return 0


def evaluate(gates, cells, inputs, output):
    """Value of a net of (cell, pins) gates for the input arrays given"""
    drivers = {}
    for cell, pins in gates:
        for pin, net in pins.items():
            if pin_direction(cells[cell], pin) == 'output':
                drivers[net] = (cell, pin, pins)
    values = dict(inputs)

    def value(net):
        if net not in values:
            if net not in drivers:
                fail(f'net {net} of the cone has no driver')
            cell, pin, pins = drivers[net]
            names, code = compile_function(cells[cell]['pins'][pin][1])
            values[net] = eval(code, {}, {name: value(pins[name]) for name in names})
        return values[net]
    return value(output)


def check_mapping(added, mapped, released, cells, enable):
    """Compare the mapped cone with the patch's gates over every input value"""
    ports = sorted(released)
    if len(ports) > 24:
        fail(f'{len(ports)} inputs are too many to compare the mapped cone in full')
    index = np.arange(1 << len(ports), dtype=np.uint32)
    inputs = {port: ((index >> bit) & 1).astype(bool) for bit, port in enumerate(ports)}
    patch = evaluate([(cell, pins) for _, cell, pins in added], cells,
                     {released[port]: values for port, values in inputs.items()}, enable)
    result = evaluate(list(mapped.values()), cells, inputs, OUTPUT)
    wrong = int(np.count_nonzero(patch != result))
    if wrong:
        fail(f'the mapped cone differs from the patch in {wrong} of {len(index)} input values')
    return f'the mapped cone equals the patch over all {len(index)} input values'


# layout

def read_lef_sizes(path):
    sizes = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'MACRO':
            name = words[1]
        elif name and len(words) >= 4 and words[0] == 'SIZE':
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace('\\', '')


def read_def(path, wanted_nets):
    """Components (master, x, y, orient) and the pins of some nets"""
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    section = re.search(r'^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS', text, re.M | re.S)
    nets_section = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS', text, re.M | re.S)
    if not units or not section or not nets_section:
        fail(f'{path}: no UNITS, COMPONENTS or NETS section')
    dbu = int(units.group(1))
    pattern = re.compile(r'- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ \S+)*? \+ (PLACED|FIXED|FIRM|COVER) '
                         r'\( (-?\d+) (-?\d+) \) (\S+)')
    components = {}
    for entry in section.group(2).split(';'):
        entry = ' '.join(entry.split())
        if not entry:
            continue
        match = pattern.search(entry)
        if not match:
            fail(f'{path}: unparsed component: {entry[:120]}')
        name, master, _, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x), int(y), orient)
    if len(components) != int(section.group(1)):
        fail(f'{path}: {len(components)} components read, {section.group(1)} declared')
    nets = {}
    for entry in nets_section.group(2).split(';\n'):
        head = re.match(r'\s*- (\S+)(.*)', entry, re.S)
        if not head:
            continue
        name = unescape(head.group(1))
        if name not in wanted_nets:
            continue
        body = re.split(r'\s\+\s', head.group(2))[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', body)]
    missing = sorted(set(wanted_nets) - set(nets))
    if missing:
        fail(f'{path}: no net {", ".join(missing[:5])}')
    return dbu, components, nets


def centre(component, sizes, dbu):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x / dbu + width / 2, y / dbu + height / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def assign(args):
    cells = parse_liberty(args.lib)
    added, connects, removed = read_patch(args.patch)
    cone = json.load(open(args.ports))
    _, assigns, mapped = parse_netlist(args.mapped, cone['module'])
    if assigns:
        fail(f'{args.mapped} joins nets by assign, which the layout cannot carry: {assigns[:3]}')
    released = dict(cone['ports'])
    sinks = [(inst, pin) for inst, pin, _ in connects]
    equal = check_mapping(added, mapped, released, cells, cone[OUTPUT])

    # nets of the mapped cone: released nets keep their names, the enable and
    # the inner nets get new ones
    def layout_net(net):
        if net in released:
            return released[net]
        if net == OUTPUT:
            return NET_PREFIX + 'enable'
        return NET_PREFIX + re.sub(r'\W', '_', net).strip('_')
    gates = []
    for inst, (cell, pins) in sorted(mapped.items()):
        if cell not in KINDS:
            fail(f'{inst} is mapped to {cell}, which is no spare kind')
        gates.append({'name': inst, 'cell': cell, 'kind': KINDS[cell],
                      'pins': {pin: layout_net(net) for pin, net in pins.items()}})
    outputs = {}
    for gate in gates:
        for pin, net in gate['pins'].items():
            if pin_direction(cells[gate['cell']], pin) == 'output':
                outputs[net] = gate
    if NET_PREFIX + 'enable' not in outputs:
        fail('no mapped gate drives the enable')

    # released pins that each gate joins: the drivers of the released nets that
    # it reads, and the clock gates' enable pins for the enable's driver
    wanted = set(released.values())
    dbu, components, nets_of_def = read_def(args.def_file, wanted)
    sizes = read_lef_sizes(args.lef)
    cells_in_def = set(components)
    for inst, _ in sinks:
        if inst not in cells_in_def:
            fail(f'{args.def_file}: no instance {inst}')
    for inst in removed:
        if inst not in cells_in_def:
            fail(f'{args.def_file}: no instance {inst}')
    drivers = {}
    for net, pins in nets_of_def.items():
        for inst, pin in pins:
            if inst == 'PIN':
                drivers.setdefault(net, []).append(('PIN', pin))
            elif inst in components and inst not in removed and \
                    pin_direction(cells[components[inst][0]], pin) == 'output':
                drivers.setdefault(net, []).append((inst, pin))
    for net in wanted:
        if len(drivers.get(net, [])) != 1:
            fail(f'released net {net} has {len(drivers.get(net, []))} drivers in {args.def_file}')
        if drivers[net][0][0] == 'PIN':
            fail(f'released net {net} is driven by a port; no place to measure from')
    for gate in gates:
        joined = []
        for pin, net in gate['pins'].items():
            if net in wanted:
                joined.append(drivers[net][0])
        if gate['pins'].get('Y') == NET_PREFIX + 'enable' or any(
                net == NET_PREFIX + 'enable' and pin_direction(cells[gate['cell']], pin) == 'output'
                for pin, net in gate['pins'].items()):
            joined += sinks
        gate['released'] = joined
        gate['points'] = [centre(components[inst], sizes, dbu) for inst, _ in joined]

    # free spares of each kind
    spares = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match and match.group(2) in KINDS.values():
            if KINDS.get(component[0]) != match.group(2):
                fail(f'spare {name} is a {component[0]}')
            spares.setdefault(match.group(2), []).append((name, match.group(1), centre(component, sizes, dbu)))
    if not spares:
        fail(f'{args.def_file} holds no spare cell')

    # Take the closest pair of a gate and a free spare of its kind first,
    # measured to the released pins that the gate joins. A gate that joins
    # only new gates then goes to the mean of its neighbours' spares.
    chosen = {}
    free = {kind: list(items) for kind, items in spares.items()}
    while len(chosen) < len(gates):
        best = None
        outer = [gate for gate in gates if gate['name'] not in chosen and gate['points']]
        for gate in outer or [gate for gate in gates if gate['name'] not in chosen]:
            points = list(gate['points'])
            if not outer:
                nets = set(gate['pins'].values())
                points = [chosen[other['name']][2] for other in gates
                          if other['name'] in chosen and nets & set(other['pins'].values())]
            if not points:
                continue
            target = mean(points)
            for spare in free.get(gate['kind'], []):
                distance = manhattan(spare[2], target)
                if best is None or distance < best[0]:
                    best = (distance, gate, spare, target)
        if best is None:
            short = sorted({gate['kind'] for gate in gates if gate['name'] not in chosen})
            fail(f'no free spare left of kind {", ".join(short)}')
        _, gate, spare, _ = best
        chosen[gate['name']] = spare
        free[gate['kind']].remove(spare)

    # Then move gates to other free spares of their kind, or swap two gates
    # of a kind, while that shortens the nets of the cone in all. The nearest
    # spares alone strung the cone's gates hundreds of microns apart, since a
    # gate with one released pin sat by that pin, far from the gates it drives.
    nets = {}
    for gate in gates:
        for pin, net in gate['pins'].items():
            nets.setdefault(net, []).append(gate['name'])
    # A released net is joined wherever it runs, so it costs only what its
    # new pins add to the span of the pins that it has.
    fixed = {net: [centre(components[inst], sizes, dbu) for inst, _ in pins
                   if inst in components and inst not in removed] for net, pins in nets_of_def.items()}
    fixed[NET_PREFIX + 'enable'] = [centre(components[inst], sizes, dbu) for inst, _ in sinks]
    by_name = {gate['name']: gate for gate in gates}

    def span(points):
        return max(p[0] for p in points) - min(p[0] for p in points) + \
            max(p[1] for p in points) - min(p[1] for p in points)

    def length(net, place):
        points = fixed.get(net, []) + [place[name][2] for name in nets[net]]
        return span(points) - (span(fixed[net]) if net in wanted else 0)

    def total(place):
        return sum(length(net, place) for net in nets)

    start_length = total(chosen)
    improved = True
    while improved:
        improved = False
        current = total(chosen)
        for name, gate in by_name.items():
            options = [spare for spare in free.get(gate['kind'], [])]
            options += [chosen[other] for other in by_name if other != name and by_name[other]['kind'] == gate['kind']]
            for spare in options:
                trial = dict(chosen)
                owner = next((other for other, taken in chosen.items() if taken == spare), None)
                if owner:
                    trial[owner] = chosen[name]
                trial[name] = spare
                if total(trial) < current - 1e-6:
                    if not owner:
                        free[gate['kind']].remove(spare)
                        free[gate['kind']].append(chosen[name])
                    chosen = trial
                    current = total(chosen)
                    improved = True
    # distance of each gate: to the nearest pin of each net it joins, the
    # farthest of those
    for gate in gates:
        spare = chosen[gate['name']]
        gate['distance'] = max(min(manhattan(spare[2], point) for point in
                                   fixed.get(net, []) + [chosen[other][2] for other in nets[net] if other != gate['name']])
                               for net in set(gate['pins'].values()))
    wire_lengths = (start_length, total(chosen))

    # reach of each kind near the logic
    logic = mean([point for gate in gates for point in gate['points']])
    need = {}
    for gate in gates:
        need[gate['kind']] = need.get(gate['kind'], 0) + 1
    report = []
    for kind in sorted(need):
        near = [spare for spare in spares.get(kind, []) if manhattan(spare[2], logic) <= args.reach]
        clusters = sorted({spare[1] for spare in near})
        per_cluster = max((sum(1 for spare in spares[kind] if spare[1] == cluster) for cluster in clusters), default=0)
        far = sorted(chosen[gate['name']][0] for gate in gates
                     if gate['kind'] == kind and gate['distance'] > args.reach)
        line = (f'{kind}: {need[kind]} needed, {len(near)} within {args.reach:.0f} um of the logic '
                f'in {len(clusters)} cluster{"s" if len(clusters) != 1 else ""}')
        if len(near) < need[kind]:
            if clusters:
                more = math.ceil(need[kind] / len(clusters)) - per_cluster
                line += (f'; SHORT by {need[kind] - len(near)}: {more} more per cluster '
                         f'would serve from the {len(clusters)} in reach')
            else:
                line += f'; SHORT: no cluster within reach, {need[kind]} per cluster needed'
        if far:
            line += f'; over {args.reach:.0f} um from a net they join: {" ".join(far)}'
        report.append(line)

    # Tcl for the layout step
    with open(args.tcl, 'w') as out:
        out.write(f'# Generated by scripts/eco_spares.py from {args.patch} and {args.mapped}, '
                  f'on the spares of {args.def_file}\n')
        for net in sorted({net for gate in gates for net in gate['pins'].values() if net.startswith(NET_PREFIX)}):
            out.write(f'spare_net {{{net}}}\n')
        for gate in sorted(gates, key=lambda item: chosen[item['name']][0]):
            pairs = ' '.join(f'{pin} {{{net}}}' for pin, net in sorted(gate['pins'].items()))
            out.write(f'spare_wire {chosen[gate["name"]][0]} {{{pairs}}}\n')
        for inst, pin in sinks:
            out.write(f'spare_connect {{{inst}}} {pin} {{{NET_PREFIX}enable}}\n')
        for inst in removed:
            output_pins = [pin for pin, (direction, _) in cells[components[inst][0]]['pins'].items()
                           if direction == 'output']
            for pin in output_pins:
                out.write(f'spare_release {{{inst}}} {pin}\n')

    kinds = {}
    for gate in gates:
        kinds[gate['kind']] = kinds.get(gate['kind'], 0) + 1
    summary = [f'spare patch of {args.patch} on {args.def_file}',
               f'gates mapped: {len(gates)} (' + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) + ')',
               equal,
               f'logic centre: {logic[0]:.1f} {logic[1]:.1f} um (mean of the released pins)',
               'distance: Manhattan, from the spare to the nearest pin of each net that its gate joins '
               '(released pins or other spares), the largest of these',
               f'cone nets in all (half perimeter): {wire_lengths[0]:.0f} um on the nearest spares, '
               f'{wire_lengths[1]:.0f} um as chosen']
    for gate in sorted(gates, key=lambda item: (item['kind'], chosen[item['name']][0])):
        name, cluster, place = chosen[gate['name']]
        joined = ' '.join(f'{inst}/{pin}' for inst, pin in gate['released']) or '(new gates only)'
        summary.append(f'  {name} at {place[0]:.1f} {place[1]:.1f}: distance {gate["distance"]:.1f} um; '
                       f'{gate["cell"]} {gate["name"]} joins {joined}')
    summary.append(f'clock gates joined to the new enable: {" ".join(inst for inst, _ in sinks)}')
    summary.append(f'old enable released (output disconnected): {" ".join(removed)}')
    summary.append(f'spare kinds within {args.reach:.0f} um of the logic centre:')
    summary += ['  ' + line for line in report]
    with open(args.summary, 'w') as out:
        out.write('\n'.join(summary) + '\n')
    print('\n'.join(summary))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    commands = parser.add_subparsers(dest='command', required=True)
    cone = commands.add_parser('cone')
    cone.add_argument('--patch', required=True)
    cone.add_argument('--lib', action='append', required=True)
    cone.add_argument('--verilog', required=True)
    cone.add_argument('--ports', required=True)
    cone.add_argument('--dont-use', required=True)
    spare = commands.add_parser('assign')
    spare.add_argument('--patch', required=True)
    spare.add_argument('--mapped', required=True)
    spare.add_argument('--ports', required=True)
    spare.add_argument('--lib', action='append', required=True)
    spare.add_argument('--def', dest='def_file', required=True)
    spare.add_argument('--lef', required=True)
    spare.add_argument('--reach', type=float, default=150.0)
    spare.add_argument('--tcl', required=True)
    spare.add_argument('--summary', required=True)
    args = parser.parse_args()
    return write_cone(args) if args.command == 'cone' else assign(args)


if __name__ == '__main__':
    sys.exit(main())
