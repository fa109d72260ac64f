"""Liberty and gate-level netlist models of the own checks"""

import itertools
import re


class CheckError(Exception):
    pass


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    while True:
        match = pattern.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                raise CheckError(f"unparsed Liberty text near: {rest[:60]!r}")
            return
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            yield ("string", quoted[1:-1])
        elif symbol is not None:
            yield ("symbol", symbol)
        else:
            yield ("word", word)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path, encoding="latin-1") as handle:
        tokens = list(liberty_tokens(handle.read()))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index][1] if index < len(tokens) else "end of file"
            raise CheckError(f"{path}: expected {value!r}, found {found!r}")
        index += 1

    def body(group):
        nonlocal index
        while index < len(tokens) and tokens[index][1] != "}":
            name = tokens[index][1]
            index += 1
            if index >= len(tokens):
                raise CheckError(f"{path}: file ends inside {group.kind}")
            if tokens[index][1] == ":":
                # Take one value. Some macro views leave out the semicolon.
                index += 1
                if index >= len(tokens) or tokens[index][0] == "symbol":
                    raise CheckError(f"{path}: attribute {name} has no value")
                group.attributes[name] = tokens[index][1]
                index += 1
                if index < len(tokens) and tokens[index][1] == ";":
                    index += 1
            elif tokens[index][1] == "(":
                index += 1
                arguments = [""]
                while index < len(tokens) and tokens[index][1] != ")":
                    if tokens[index][1] == ",":
                        arguments.append("")
                    else:
                        arguments[-1] += tokens[index][1]
                    index += 1
                arguments = [argument for argument in arguments if argument]
                expect(")")
                if index < len(tokens) and tokens[index][1] == "{":
                    index += 1
                    child = Group(name, arguments)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                elif index < len(tokens) and tokens[index][1] == ";":
                    index += 1
            else:
                raise CheckError(f"{path}: unparsed Liberty statement at {name!r}")

    root = Group("file", [])
    body(root)
    if index != len(tokens):
        raise CheckError(f"{path}: unbalanced braces at token {index}")
    return root


# Boolean functions of Liberty

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed function {text!r}")
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def expression():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_term():
        terms = [and_term()]
        while peek() == "^":
            take()
            terms.append(and_term())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def and_term():
        factors = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", [factor()])
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CheckError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = expression()
    if index != len(tokens):
        raise CheckError(f"unparsed function {text!r}")
    return tree


def function_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1]:
            function_variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    results = [evaluate(child, values) for child in tree[1]]
    if kind == "not":
        return 1 - results[0]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def forced_value(tree, inputs, constants):
    """Value of a function under constant inputs, or None where the free inputs decide."""
    free = [pin for pin in inputs if constants.get(pin) is None]
    results = set()
    for assignment in itertools.product((0, 1), repeat=len(free)):
        values = {pin: constants[pin] for pin in inputs if pin not in free}
        values.update(zip(free, assignment))
        results.add(evaluate(tree, values))
        if len(results) > 1:
            break
    return results.pop() if len(results) == 1 else None


def sensitive_variables(tree, inputs, constants):
    """Inputs on which a function depends while the constant inputs hold."""
    free = [pin for pin in inputs if constants.get(pin) is None]
    sensitive = []
    for pin in free:
        others = [other for other in free if other != pin]
        for assignment in itertools.product((0, 1), repeat=len(others)):
            values = {other: constants[other] for other in inputs if other not in free}
            values.update(zip(others, assignment))
            values[pin] = 0
            low = evaluate(tree, values)
            values[pin] = 1
            if evaluate(tree, values) != low:
                sensitive.append(pin)
                break
    return sensitive


# Cell models

def port_bits(widths, pin):
    """Bits of a pin or port, most significant first."""
    if pin not in widths:
        return [pin]
    msb, lsb = widths[pin]
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]


class Cell:
    """Pins of a library cell or of a checked level, in bits."""

    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.widths = {}
        self.functions = {}
        self.sources = set()
        self.asynchronous = set()
        # flops, latches and clock gates: pin roles and the stored state
        self.sequential = False
        self.clocks = set()
        self.captures = []
        self.table_inputs = set()
        self.resets = []
        self.states = []
        self.state_functions = {}
        # levels only: output bit -> (constant or None, inputs, sequential)
        self.summary = None
        self.held = {}
        self._cache = {}

    def bits(self, pin):
        return port_bits(self.widths, pin)

    def output_value(self, output, constants):
        """Value of an output under constant inputs, or None where unknown."""
        if self.summary is not None:
            return self.summary[output][0] if output in self.summary else None
        if output not in self.functions:
            return None
        tree, inputs = self.functions[output]
        key = ("value", output, tuple(constants.get(pin) for pin in inputs))
        if key not in self._cache:
            self._cache[key] = forced_value(tree, inputs, constants)
        return self._cache[key]

    def sensitive_inputs(self, output, constants):
        """Inputs on which an output depends while the constant inputs hold."""
        if self.summary is not None:
            return [pin for pin in self.summary[output][1] if constants.get(pin) is None]
        if output not in self.functions:
            return []
        tree, inputs = self.functions[output]
        key = ("sense", output, tuple(constants.get(pin) for pin in inputs))
        if key not in self._cache:
            self._cache[key] = sensitive_variables(tree, inputs, constants)
        return self._cache[key]

    def is_source(self, output):
        if self.summary is not None:
            return self.summary[output][2]
        return output in self.sources or re.sub(r"\[\d+\]$", "", output) in self.sources

    def capture_inputs(self, constants):
        """Data and enable inputs that the stored state depends on under the constants."""
        key = ("capture", tuple(sorted(constants.items())))
        if key not in self._cache:
            found = set()
            for tree, inputs in self.captures:
                found.update(sensitive_variables(tree, inputs, constants))
            found.update(pin for pin in self.table_inputs if constants.get(pin) is None)
            self._cache[key] = found - self.clocks
        return self._cache[key]

    def reset_output(self, output, kind):
        """Value of an output while a clear or preset holds, or None where unknown."""
        if output not in self.state_functions:
            return None
        level = 0 if kind == "clear" else 1
        values = {}
        for state, inverse in self.states:
            values[state] = level
            if inverse:
                values[inverse] = 1 - level
        tree, inputs = self.state_functions[output]
        return forced_value(tree, inputs, values)


def read_library(paths, tag):
    cells = {}
    for path in paths:
        print(f"{tag}: reading {path}")
        root = parse_liberty(path)
        libraries = root.children("library")
        if not libraries:
            raise CheckError(f"{path}: no library group")
        for library in libraries:
            bus_types = {}
            for group in library.children("type"):
                bus_types[group.arguments[0]] = (int(group.attributes["bit_from"]),
                                                 int(group.attributes["bit_to"]))
            for group in library.children("cell"):
                cells[group.arguments[0]] = library_cell(group, bus_types)
    return cells


def library_cell(group, bus_types):
    cell = Cell(group.arguments[0])
    states = set()
    for kind in ("ff", "latch", "ff_bank", "latch_bank"):
        for storage in group.children(kind):
            states.update(storage.arguments)
            cell.sequential = True
            cell.states.append((storage.arguments[0], storage.arguments[1] if len(storage.arguments) > 1 else None))
            for attribute in ("clear", "preset"):
                if attribute in storage.attributes:
                    tree = parse_function(storage.attributes[attribute])
                    variables = function_variables(tree)
                    cell.asynchronous |= variables
                    cell.resets.append((attribute, tree, sorted(variables)))
            if "clocked_on" in storage.attributes:
                cell.clocks |= function_variables(parse_function(storage.attributes["clocked_on"]))
            for attribute in ("next_state", "data_in", "enable"):
                if attribute in storage.attributes:
                    tree = parse_function(storage.attributes[attribute])
                    cell.captures.append((tree, sorted(function_variables(tree))))
    for table in group.children("statetable"):
        states.update(table.arguments[1].split() if len(table.arguments) > 1 else [])
        cell.sequential = True
        cell.table_inputs.update(table.arguments[0].split())

    pins = [(pin, None) for pin in group.children("pin")]
    for bus in group.children("bus"):
        name = bus.arguments[0]
        if bus.attributes.get("bus_type") in bus_types:
            cell.widths[name] = bus_types[bus.attributes["bus_type"]]
        direction = bus.attributes.get("direction")
        if direction is None:
            for pin in bus.children("pin"):
                direction = direction or pin.attributes.get("direction")
        cell.direction[name] = direction
        if direction in ("output", "inout"):
            cell.sources.add(name)
        for pin in bus.children("pin"):
            pins.append((pin, name))

    for pin, bus in pins:
        for name in pin.arguments:
            direction = pin.attributes.get("direction")
            if bus is None:
                cell.direction[name] = direction
            if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                cell.clocks.add(re.sub(r"\[.*", "", name))
            for timing in pin.children("timing"):
                timing_type = timing.attributes.get("timing_type", "")
                related = timing.attributes.get("related_pin", "").split()
                if timing_type.startswith(("recovery", "removal")):
                    cell.asynchronous.add(re.sub(r"\[.*", "", name))
                if timing_type in ("clear", "preset"):
                    cell.asynchronous.update(related)
            if bus is not None or direction not in ("output", "inout"):
                continue
            function = pin.attributes.get("function")
            if function is None or pin.attributes.get("three_state"):
                cell.sources.add(name)
                continue
            tree = parse_function(function)
            variables = function_variables(tree)
            if variables & states:
                cell.sources.add(name)
                cell.state_functions[name] = (tree, sorted(variables))
            else:
                cell.functions[name] = (tree, sorted(variables))
    return cell


# Netlist

def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
                         r"|(\d+)|(\S))")
    position = 0
    tokens = []
    while True:
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"unparsed Verilog text near: {text[position:position + 60]!r}")
            return tokens
        position = match.end()
        escaped, word, based, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped[1:]))
        elif word is not None:
            tokens.append(("name", word))
        elif based is not None:
            tokens.append(("based", based))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def based_bits(literal):
    size, value = literal.split("'")
    radix = value[0].lower()
    digits = value[1:].replace("_", "")
    if any(digit in "xXzZ" for digit in digits):
        raise CheckError(f"unknown bits in constant {literal}")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[radix])
    width = int(size) if size else max(number.bit_length(), 1)
    return [f"<{(number >> bit) & 1}>" for bit in range(width - 1, -1, -1)]


def read_netlist(path, tag):
    print(f"{tag}: reading {path}")
    with open(path) as handle:
        tokens = verilog_tokens(handle.read())
    modules = []
    index = 0

    def take():
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        index += 1
        return tokens[index - 1][1]

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def expect(value):
        found = take()
        if found != value:
            raise CheckError(f"{path}: expected {value!r}, found {found!r} (token {index})")

    def range_of():
        expect("[")
        msb = int(take())
        expect(":")
        lsb = int(take())
        expect("]")
        return msb, lsb

    def expression(module):
        if peek() == "{":
            take()
            bits = []
            while True:
                bits.extend(expression(module))
                if peek() == ",":
                    take()
                    continue
                expect("}")
                return bits
        kind = tokens[index][0] if index < len(tokens) else None
        token = take()
        if kind == "based":
            return based_bits(token)
        if kind != "name":
            raise CheckError(f"{path}: unparsed connection at {token!r}")
        if peek() == "[":
            take()
            high = int(take())
            if peek() == ":":
                take()
                low = int(take())
                expect("]")
                return port_bits({token: (high, low)}, token)
            expect("]")
            return [f"{token}[{high}]"]
        return port_bits(module.widths, token)

    while index < len(tokens):
        token = take()
        if token != "module":
            raise CheckError(f"{path}: expected a module, found {token!r}")
        module = Module(take(), path)
        if peek() == "(":
            take()
            while peek() != ")":
                name = take()
                if name != ",":
                    module.ports.append(name)
            take()
        expect(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = range_of() if peek() == "[" else None
                while True:
                    name = take()
                    if width is not None:
                        module.widths[name] = width
                    if token != "wire":
                        module.direction[name] = token
                    if peek() == ",":
                        take()
                        continue
                    expect(";")
                    break
            elif token == "assign":
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif tokens[index - 1][0] == "name":
                cell = token
                name = take()
                expect("(")
                connections = {}
                while peek() != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    connections[pin] = [] if peek() == ")" else expression(module)
                    expect(")")
                    if peek() == ",":
                        take()
                expect(")")
                expect(";")
                module.instances.append((name, cell, connections))
            else:
                raise CheckError(f"{path}: unparsed statement at {token!r} in {module.name}")
        modules.append(module)
    return modules



# Connections and constants of one level

class Level:
    """Drivers, loads and constants of one module's nets."""

    def __init__(self, module, cells, held):
        self.module = module
        self.problems = []
        for port in held:
            if module.direction.get(port) != "input":
                raise CheckError(f"{module.name} has no input port {port} to hold")

        # Collect drivers and loads of every net.
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        self.instance_cell = {}
        for port in module.ports:
            bits = port_bits(module.widths, port)
            if module.direction.get(port) == "input":
                for bit in bits:
                    self.add_driver(bit, ("port", bit))
        for left, right in module.assigns:
            self.add_driver(left, ("assign", left, right))
            self.loads.setdefault(right, []).append(("assign", left))

        for name, cell_name, connections in module.instances:
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"{module.name}: no model of cell {cell_name} ({name})")
            self.instance_cell[name] = cell
            for pin, nets in connections.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    raise CheckError(f"{module.name}: cell {cell_name} has no pin {pin} ({name})")
                if not nets:
                    continue
                bits = cell.bits(pin) if pin in cell.widths else ([pin] if len(nets) == 1 else None)
                if bits is None or len(bits) != len(nets):
                    raise CheckError(f"{module.name}: {name}.{pin} joins {len(nets)} nets to "
                                     f"{'?' if bits is None else len(bits)} bits")
                for bit, net in zip(bits, nets):
                    self.pin_net[(name, bit)] = net
                    if direction in ("output", "inout"):
                        self.add_driver(net, ("cell", name, bit))
                    if direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append(("cell", name, bit))

        self.instance_pins = {}
        for (name, bit), net in self.pin_net.items():
            self.instance_pins.setdefault(name, []).append((bit, net))
        self._sensitive = {}
        self.value = {"<0>": 0, "<1>": 1}
        for port, level in held.items():
            self.value[port] = level
        self.propagate()

    def add_driver(self, net, driver):
        if net.startswith("<"):
            self.problems.append(f"{driver[0]} {driver[1]} drives a constant")
        elif net in self.drivers:
            self.problems.append(f"net {net} has two drivers: {self.drivers[net][:2]} and {driver[:2]}")
        else:
            self.drivers[net] = driver

    def constants_of(self, name):
        cell = self.instance_cell[name]
        return {bit: self.value.get(net) for bit, net in self.instance_pins.get(name, [])
                if cell.direction.get(re.sub(r"\[\d+\]$", "", bit)) in ("input", None)
                and self.value.get(net) is not None}

    def outputs_of(self, name):
        cell = self.instance_cell[name]
        return [(bit, net) for bit, net in self.instance_pins.get(name, [])
                if cell.direction.get(re.sub(r"\[\d+\]$", "", bit)) in ("output", "inout")]

    def inputs_of(self, name):
        cell = self.instance_cell[name]
        return [(bit, net) for bit, net in self.instance_pins.get(name, [])
                if cell.direction.get(re.sub(r"\[\d+\]$", "", bit)) in ("input", "inout")]

    def propagate(self):
        """Propagate constants from the held ports and the tie cells."""
        value = self.value
        pending = [name for name, _, _ in self.module.instances]
        pending += [("assign", left) for left, _ in self.module.assigns]
        while pending:
            changed = []
            for item in pending:
                if isinstance(item, tuple):
                    left = item[1]
                    right = self.drivers[left][2]
                    if right in value and left not in value:
                        value[left] = value[right]
                        changed.append(left)
                    continue
                constants = self.constants_of(item)
                cell = self.instance_cell[item]
                for bit, net in self.outputs_of(item):
                    if net in value or cell.is_source(bit):
                        continue
                    level = cell.output_value(bit, constants)
                    if level is not None:
                        value[net] = level
                        changed.append(net)
            pending = []
            for net in changed:
                for load in self.loads.get(net, []):
                    pending.append(load[1] if load[0] == "cell" else load)
            pending = list(dict.fromkeys(pending))

    def sensitive(self, name):
        """Inputs of each logic output of an instance that the constants leave sensitive."""
        if name not in self._sensitive:
            cell = self.instance_cell[name]
            constants = self.constants_of(name)
            self._sensitive[name] = {bit: set(cell.sensitive_inputs(bit, constants))
                                     for bit, _ in self.outputs_of(name) if not cell.is_source(bit)}
        return self._sensitive[name]

    def reach(self, starts, stop=None):
        """Nets that logic carries the start nets to, each with the step that reached it.

        Loads on instances for which stop() holds are listed as arrivals and not crossed."""
        reached = {}
        frontier = []
        for net, step in starts:
            if net not in self.value and net not in reached:
                reached[net] = step
                frontier.append(net)
        arrivals = []
        while frontier:
            net = frontier.pop()
            for load in self.loads.get(net, []):
                if load[0] == "assign":
                    targets = [(load[1], ("assign", load[1], net))]
                elif stop is not None and stop(load[1]):
                    arrivals.append((load[1], load[2], net))
                    continue
                else:
                    name, pin = load[1], load[2]
                    targets = [(self.pin_net[(name, bit)], (name, bit, net))
                               for bit, inputs in self.sensitive(name).items() if pin in inputs]
                for target, step in targets:
                    if target not in self.value and target not in reached:
                        reached[target] = step
                        frontier.append(target)
        return reached, arrivals


def path_to(reached, net):
    steps = []
    while True:
        name, bit, previous = reached[net]
        steps.append(f"{name}/{bit}")
        if previous is None:
            return " <- ".join(steps)
        net = previous


# Hierarchy

def flatten(modules, cells, top=None):
    """One module of the top's cells, with every level that has no Liberty model expanded."""
    by_name = {module.name: module for module in modules}
    if top is None:
        used = {cell for module in modules for _, cell, _ in module.instances}
        tops = [module.name for module in modules if module.name not in used]
        if len(tops) != 1:
            raise CheckError(f"cannot tell the top among {', '.join(tops) or 'no modules'}; name it")
        top = tops[0]
    if top not in by_name:
        raise CheckError(f"no module {top} in the netlists")
    root = by_name[top]
    flat = Module(root.name, root.path)
    flat.ports = list(root.ports)
    flat.direction = dict(root.direction)
    flat.widths = dict(root.widths)
    expanded = set()

    def expand(module, prefix, outer, depth):
        if depth > 32:
            raise CheckError(f"{module.name}: hierarchy deeper than 32 levels")

        def net_of(net):
            if net.startswith("<"):
                return net
            return outer.get(net, prefix + net)

        for name, cell_name, connections in module.instances:
            child = by_name.get(cell_name)
            if child is None or cell_name in cells:
                flat.instances.append((prefix + name, cell_name,
                                       {pin: [net_of(net) for net in nets] for pin, nets in connections.items()}))
                continue
            if not child.instances and not child.assigns:
                raise CheckError(f"{child.name} ({prefix}{name}) is empty and has no Liberty model")
            expanded.add(cell_name)
            inner = {}
            for pin, nets in connections.items():
                if pin not in child.direction:
                    raise CheckError(f"{module.name}: {cell_name} has no port {pin} ({prefix}{name})")
                bits = port_bits(child.widths, pin)
                if nets and len(nets) != len(bits):
                    raise CheckError(f"{module.name}: {prefix}{name}.{pin} joins {len(nets)} nets "
                                     f"to {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    inner[bit] = net_of(net)
            expand(child, f"{prefix}{name}/", inner, depth + 1)
        for left, right in module.assigns:
            flat.assigns.append((net_of(left), net_of(right)))

    expand(root, "", {}, 0)
    return flat, sorted(expanded)
