#!/usr/bin/env python3
"""Functional ECO patch from two flat gate netlists.

Compares the state function of every register, clock gate, macro and output
of an old netlist (a routed layout's) with a new one (the changed RTL
synthesised), by simulating both from the same random values at their shared
registers, macro outputs and input ports. For each input pin whose net differs,
the new netlist's cone is copied into the old one, down to nets whose values
the old netlist already has (taken as they are, or through one inverter).
Logic that the patch leaves unread is swept.

Writes a Tcl file of eco_add, eco_connect and eco_remove calls for the layout
step, and a summary. Equal signatures are not a proof: the patched layout's
equivalence with the new RTL is.

Usage: eco_patch.py --old OLD.v --new NEW.v --top TOP --lib A.lib [--lib ...]
                    --prefix eco1_ --tcl PATCH.tcl --summary SUMMARY.txt
"""

import argparse
import fnmatch
import hashlib
import re
import sys

import numpy as np

WORDS = 512
SEED = 20261225

# Liberty

def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body)
                              or 'clock_gating_integrated_cell' in body)
            buses = {}
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                buses[bus.group(1)] = direction.group(1) if direction else 'input'
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                bus_name = re.sub(r'\[\d+\]$', '', pin.group(1))
                pins[pin.group(1)] = (direction.group(1) if direction else buses.get(bus_name, 'input'),
                                      function.group(1) if function else None)
            for bus_name, direction in buses.items():
                pins[bus_name + '[*]'] = (direction, None)
            cells[name] = {'sequential': sequential or not any(
                d == 'output' and f for d, f in pins.values()), 'pins': pins}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise SystemExit('eco_patch: unbalanced braces in Liberty')


def compile_function(function):
    expr = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    expr = re.sub(r"(\w+)\s*'", r'(~\1)', expr)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expr)))
    code = compile(expr.strip(), function, 'eval')
    return names, code


def pin_direction(cell, pin):
    pins = cell['pins']
    if pin in pins:
        return pins[pin][0]
    base = re.sub(r'\[\d+\]$', '[*]', pin)
    if base in pins:
        return pins[base][0]
    return None


# flat Verilog netlists

IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*)'


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def parse_netlist(path, top):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    start = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
    if not start:
        raise SystemExit(f'eco_patch: no module {top} in {path}')
    end = text.find('endmodule', start.end())
    body = text[start.end():end]
    body = body[body.find(';') + 1:]
    ports = {}
    assigns = []
    insts = {}
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ('input', 'output', 'inout', 'wire'):
            rest = statement[len(keyword):].strip()
            width = None
            rng = re.match(r'\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)', rest, re.S)
            if rng:
                width = (int(rng.group(1)), int(rng.group(2)))
                rest = rng.group(3)
            if keyword == 'wire':
                continue
            for name in re.findall(IDENT, rest):
                name = clean(name)
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f'{name}[{bit}]'] = keyword
                else:
                    ports[name] = keyword
        elif keyword == 'assign':
            lhs, rhs = statement[len('assign'):].split('=', 1)
            assigns.append((clean(lhs), clean(rhs)))
        else:
            match = re.match(r'(' + IDENT + r')\s+(' + IDENT + r')\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit(f'eco_patch: unread statement in {path}: {statement[:120]}')
            cell, name, conns = clean(match.group(1)), clean(match.group(2)), match.group(3)
            pins = {}
            for conn in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|' + IDENT + r'(?:\s*\[\d+\])?|\d+\'b[01])?\s*\)',
                                    conns):
                net = conn.group(2)
                if net is None:
                    continue
                if net.startswith('{'):
                    bits = [clean(bit) for bit in split_concat(net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f'{conn.group(1)}[{index}]'] = bit.replace(' ', '')
                else:
                    pins[conn.group(1)] = clean(net).replace(' ', '')
            insts[name] = (cell, pins)
    return ports, assigns, insts


def split_concat(text):
    return [bit for bit in re.findall(IDENT + r"(?:\s*\[\d+\])?|\d+'b[01]", text)]


def split_statements(body):
    statement = []
    escaped = False
    for char in body:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == '\\':
            escaped = True
        if char == ';':
            yield ''.join(statement)
            statement = []
        else:
            statement.append(char)


def base_name(inst):
    return re.sub(r'\$_\w+_$', '', inst)


class Netlist:
    def __init__(self, path, top, cells):
        self.ports, assigns, self.insts = parse_netlist(path, top)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.leaf_key = {}
        self.sinks = {}
        for name, (cell, pins) in self.insts.items():
            if cell not in cells:
                raise SystemExit(f'eco_patch: cell {cell} of {name} is in no Liberty file')
            lib = cells[cell]
            for pin, net in pins.items():
                direction = pin_direction(lib, pin)
                if direction is None:
                    raise SystemExit(f'eco_patch: {cell} has no pin {pin} ({name})')
                if direction == 'output':
                    self.driver[net] = (name, pin)
                    if lib['sequential']:
                        self.leaf_key[net] = ('pin', base_name(name), pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
                    if lib['sequential']:
                        self.sinks[('pin', base_name(name), pin)] = (name, pin, net)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.leaf_key[port] = ('port', port)
            else:
                self.sinks[('port', port)] = (None, port, port)
        self.alias = {}
        for lhs, rhs in assigns:
            self.alias[lhs] = rhs
            if lhs in self.ports and self.ports[lhs] != 'input':
                self.sinks[('port', lhs)] = (None, lhs, rhs)
            self.loads.setdefault(rhs, []).append((None, lhs))

    def simulate(self, leaf_values):
        values = {}
        functions = {}
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(WORDS, dtype=np.uint64)

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if re.fullmatch(r"\d+'b0", current):
                    values[current] = zeros
                    stack.pop()
                    continue
                if re.fullmatch(r"\d+'b1", current):
                    values[current] = ones
                    stack.pop()
                    continue
                if current in self.alias:
                    source = self.alias[current]
                    if source in values:
                        values[current] = values[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                if current in self.leaf_key:
                    values[current] = leaf_values(self.leaf_key[current])
                    stack.pop()
                    continue
                if current not in self.driver:
                    values[current] = leaf_values(('floating', current))
                    stack.pop()
                    continue
                inst, pin = self.driver[current]
                cell, pins = self.insts[inst]
                names, code = functions.setdefault(
                    (cell, pin), compile_function(self.cells[cell]['pins'][pin][1]))
                missing = [pins[name] for name in names if pins.get(name) not in values]
                if missing:
                    if len(stack) > 200000:
                        raise SystemExit(f'eco_patch: a loop through {current}')
                    stack.extend(missing)
                    continue
                scope = {name: values[pins[name]] for name in names}
                result = eval(code, {}, scope)
                if not names:
                    result = ones if result else zeros
                values[current] = np.asarray(result, dtype=np.uint64)
                stack.pop()
            return values[net]

        self.value = value
        return value


def leaf_source(held):
    rng = np.random.default_rng(SEED)
    modes = rng.integers(0, 5, WORDS)
    cache = {}

    def leaf_values(key):
        if key in held:
            return np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF if held[key] else 0))
        if key not in cache:
            digest = hashlib.sha256(repr(key).encode()).digest()
            local = np.random.default_rng(int.from_bytes(digest[:8], 'little') ^ SEED)
            words = [local.integers(0, 2 ** 63, WORDS, dtype=np.uint64) * np.uint64(2)
                     + local.integers(0, 2, WORDS, dtype=np.uint64) for _ in range(5)]
            unbiased = words[0]
            sparse = words[1] & words[2] & words[3] & words[4]
            dense = words[1] | words[2] | words[3] | words[4]
            rare = sparse & words[0]
            common = dense | words[0]
            cache[key] = np.choose(modes, [unbiased, sparse, dense, rare, common]).astype(np.uint64)
        return cache[key]
    return leaf_values


def signature(array):
    return array.tobytes()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--inverter', default='sg13g2_inv_1')
    parser.add_argument('--hold', action='append', default=[],
                        help='PORT=0|1, an input held in the compare (scan and test controls)')
    parser.add_argument('--unread', action='append', default=[],
                        help='output ports not compared (scan outputs that layout adds), as globs')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    cells = parse_liberty(args.lib)
    old = Netlist(args.old, args.top, cells)
    new = Netlist(args.new, args.top, cells)
    held = {}
    for item in args.hold:
        port, level = item.split('=')
        held[('port', port)] = int(level)
    leaves = leaf_source(held)
    old_value = old.simulate(leaves)
    new_value = new.simulate(leaves)

    new_leaves = set(new.leaf_key.values())
    old_leaves = set(old.leaf_key.values())
    unmatched = sorted(key for key in new_leaves - old_leaves if key[0] == 'pin')
    if unmatched:
        raise SystemExit('eco_patch: registers or macros only in the new netlist: '
                         + ', '.join(key[1] + '/' + key[2] for key in unmatched[:20]))

    changed = []
    compared = 0
    for key, (new_inst, new_pin, new_net) in sorted(new.sinks.items()):
        if key[0] == 'port' and any(fnmatch.fnmatchcase(key[1], glob) for glob in args.unread):
            continue
        if key not in old.sinks:
            raise SystemExit(f'eco_patch: input {key} is only in the new netlist')
        old_inst, old_pin, old_net = old.sinks[key]
        compared += 1
        if signature(old_value(old_net)) != signature(new_value(new_net)):
            changed.append((key, old_inst, old_pin, old_net, new_net))

    # every net of the old netlist by its values
    by_value = {}
    for net in list(old.driver) + list(old.leaf_key):
        if net in old.alias:
            continue
        by_value.setdefault(signature(old_value(net)), []).append(net)

    def fanout(net):
        return len(old.loads.get(net, []))

    added = []
    realized = {}

    def realize(net):
        if net in realized:
            return realized[net]
        if net in new.alias:
            result = realize(new.alias[net])
            realized[net] = result
            return result
        values = new_value(net)
        same = by_value.get(signature(values))
        if same:
            result = min(same, key=lambda candidate: (fanout(candidate), candidate))
        elif by_value.get(signature(~values)):
            source = min(by_value[signature(~values)], key=lambda candidate: (fanout(candidate), candidate))
            inst = f'{args.prefix}inv_{len(added)}'
            result = f'{args.prefix}net_{len(added)}'
            added.append((inst, args.inverter, {'A': source, 'Y': result}))
        elif net in new.leaf_key:
            raise SystemExit(f'eco_patch: no net of the old netlist carries {net}')
        else:
            inst, pin = new.driver[net]
            cell, pins = new.insts[inst]
            connections = {}
            result = f'{args.prefix}net_{len(added)}'
            entry = (f'{args.prefix}{len(added)}', cell, connections)
            added.append(entry)
            realized[net] = result
            for cell_pin, cell_net in pins.items():
                if cell_pin == pin:
                    connections[cell_pin] = result
                elif pin_direction(cells[cell], cell_pin) == 'output':
                    continue
                else:
                    connections[cell_pin] = realize(cell_net)
        realized[net] = result
        return result

    reconnect = []
    for key, old_inst, old_pin, old_net, new_net in changed:
        if key[0] == 'port':
            raise SystemExit(f'eco_patch: output port {key[1]} changes; ports are not patched')
        reconnect.append((old_inst, old_pin, old_net, realize(new_net)))

    # sweep what no longer has a load
    loads = {net: list(items) for net, items in old.loads.items()}
    for inst, pin, old_net, _ in reconnect:
        loads[old_net] = [item for item in loads.get(old_net, []) if item != (inst, pin)]
    for _, _, connections in added:
        for pin, net in connections.items():
            loads.setdefault(net, []).append(('added', pin))
    removed = []
    work = [old_net for _, _, old_net, _ in reconnect]
    while work:
        net = work.pop()
        if loads.get(net) or net in old.ports or net not in old.driver:
            continue
        inst, _ = old.driver[net]
        cell, pins = old.insts[inst]
        if cells[cell]['sequential'] or inst in removed:
            continue
        outputs = [p for p in pins if pin_direction(cells[cell], p) == 'output']
        if any(loads.get(pins[p]) for p in outputs):
            continue
        removed.append(inst)
        for pin, pin_net in pins.items():
            if pin in outputs:
                continue
            loads[pin_net] = [item for item in loads.get(pin_net, []) if item != (inst, pin)]
            work.append(pin_net)

    with open(args.tcl, 'w') as out:
        out.write('# Generated by scripts/eco_patch.py: the functional patch of '
                  f'{args.top}\n')
        for inst, cell, connections in added:
            pairs = ' '.join(f'{pin} {{{net}}}' for pin, net in sorted(connections.items()))
            out.write(f'eco_add {{{inst}}} {cell} {{{pairs}}}\n')
        for inst, pin, old_net, net in reconnect:
            out.write(f'eco_connect {{{inst}}} {pin} {{{net}}}\n')
        for inst in removed:
            out.write(f'eco_remove {{{inst}}}\n')
    with open(args.summary, 'w') as out:
        out.write(f'inputs compared: {compared}\n')
        out.write(f'inputs changed: {len(changed)}\n')
        for key, old_inst, old_pin, old_net, new_net in changed:
            out.write(f'  {old_inst}/{old_pin}: {old_net} becomes the new {new_net}\n')
        out.write(f'cells added: {len(added)}\n')
        for inst, cell, connections in added:
            out.write(f'  {inst} {cell} ' + ' '.join(f'{p}={n}' for p, n in sorted(connections.items())) + '\n')
        out.write(f'cells removed: {len(removed)}\n')
        for inst in removed:
            out.write(f'  {inst} {old.insts[inst][0]}\n')
    print(open(args.summary).read(), end='')
    if not changed:
        print('eco_patch: no input changed', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
