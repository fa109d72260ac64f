#!/usr/bin/env python3
"""Share each window's power out over the design's units."""

import argparse
import collections
import re
import sys

# unit of a register or macro by its name's first part in the partition
CORE_UNITS = [
    (r"u_fetch\.|u_imem_", "fetch"),
    (r"ex_|u_hazard\.", "decode"),
    (r"u_exec_a/(mem_sub_|mem_mul)", "execute A multiplier, EX"),
    (r"u_exec_a/wb_product", "execute A multiplier, MEM"),
    (r"u_exec_a/", "execute A"),
    (r"u_exec_b/(mem_sub_|mem_mul)", "execute B multiplier, EX"),
    (r"u_exec_b/wb_product", "execute B multiplier, MEM"),
    (r"u_exec_b/", "execute B"),
    (r"u_lsu\.|u_dmem_", "load and store"),
    (r"u_regfile\.", "register file"),
    (r"u_ckpt\.|u_ckpt_mem\.|ckpt_interval_q", "checkpoint"),
    (r"u_commit\.|mem_|wb_|last_value", "commit and MEM, WB stages"),
    (r"u_csr\.", "CSRs"),
    (r"u_bus_port\.", "bus port"),
    (r"u_load_port\.|u_load_check\.", "load port"),
    (r"u_control\.|u_wake\.|u_mem_init\.|hart_id_q|corrected_backlog|ev_", "core control"),
    (r"inj_|inject_", "fault injection"),
]
# unit of a register by its name in the top
TOP_UNITS = [
    (r"u_axi\.", "AXI4-Lite slave"),
    (r"u_regs\.", "configuration registers"),
    (r"u_ahb\.", "AHB-Lite master"),
    (r"g_port\[", "core bus ports"),
    (r"u_stim\.", "stimulation stream"),
    (r"u_irq\.", "interrupts"),
    (r"u_wake\.", "wake timer"),
    (r"u_bus_error\.", "bus error"),
    (r"u_monitor\.", "monitor"),
    (r"u_resets\.|u_clocks\.|u_clock_div|u_divider", "resets and clocks"),
    (r"scan_", "scan"),
]
NO_ACTIVITY = r"spare_|ANTENNA|partition_antenna|.*_tie|PHY_|TAP_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--cells", action="append", required=True,
                        help="WINDOW=FILE, each cell's power in one window, as power.tcl writes it")
    parser.add_argument("--sram", action="append", default=[],
                        help="WINDOW=FILE, each macro's clock power by its edges, as imem_reads.py writes it")
    parser.add_argument("--table", help="write each unit's figures here as well")
    arguments = parser.parse_args()

    outputs, sequential = read_liberty(arguments.liberty)
    traced = {}
    for scope, netlist in (("partition", arguments.partition), ("top", arguments.top)):
        traced[scope] = Netlist(netlist, outputs, sequential, CORE_UNITS if scope == "partition" else TOP_UNITS)

    windows = collections.OrderedDict()
    for item in arguments.cells:
        window, _, path = item.partition("=")
        windows[window] = read_cells(path)
    for item in arguments.sram:
        window, _, path = item.partition("=")
        if window not in windows:
            sys.exit("power_units: no cells of the %s window" % window)
        price_srams(windows[window], path)
    partitions = sorted({name.split("/")[0] for window in windows.values() for name in window
                         if re.match(r"u_core\d+/", name)})
    if not partitions:
        sys.exit("power_units: no partition cells in the cell tables")

    # share out each window's cells
    units = collections.OrderedDict()
    ways = collections.Counter()
    first = next(iter(windows))
    drives = collections.Counter()
    enables = collections.defaultdict(lambda: [0, 0.0])
    ungated = collections.Counter()
    for window, cells in windows.items():
        for name, (group, master, power, _) in cells.items():
            core = name.split("/")[0] if name.split("/")[0] in partitions else None
            netlist = traced["partition" if core else "top"]
            local = name[len(core) + 1:] if core else name
            unit, way = netlist.unit(local, group, core is not None)
            if unit is None:
                sys.exit("power_units: %s is in no netlist" % name)
            units.setdefault(unit, collections.defaultdict(float))[(window, group)] += power
            if window != first:
                continue
            ways[way] += power
            if group in ("Sequential", "Combinational"):
                drives[drive_class(local, master, group)] += power
            if group == "Sequential" and re.search(r"\$_S?DFFS?R?E_", local):
                gate = netlist.clock_gate(local)
                enables[gate][0] += 1
                enables[gate][1] += power
                if gate in ("root gate only", "no gate"):
                    ungated[unit] += power

    groups = ("Sequential", "Combinational", "Clock", "Macro")
    order = sorted(units, key=lambda unit: -sum(units[unit][(first, group)] for group in groups))
    lines = []
    for window in windows:
        lines.append("%-30s" % ("%s window (mW, all cores)" % window) +
                     "".join("%14s" % head for head in ("sequential", "combinational", "clock", "SRAM", "total")))
        for unit in order + ["total"]:
            if unit == "total":
                values = [sum(units[name][(window, group)] for name in units) for group in groups]
            else:
                values = [units[unit][(window, group)] for group in groups]
            lines.append("%-30s" % unit + "".join("%14.3f" % value for value in values + [sum(values)]))
        lines.append("")
    lines.append("attribution of the %s window:" % first)
    for way, power in ways.most_common():
        lines.append("  %-44s %10.3f mW" % (way, power))
    lines.append("")
    lines.append("registers and logic of the %s window by drive:" % first)
    for kind, power in sorted(drives.items()):
        lines.append("  %-44s %10.3f mW" % (kind, power))
    lines.append("")
    lines.append("enable registers of the %s window by their nearest clock gate:" % first)
    for gate, (count, power) in sorted(enables.items()):
        lines.append("  %-44s %6d flops %10.3f mW" % (gate, count, power))
    lines.append("  of which behind the root gate or none, by unit:")
    for unit, power in ungated.most_common():
        lines.append("    %-42s %10.3f mW" % (unit, power))
    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("\n".join(lines) + "\n")


# Repair buffers by their name, other cells by the drive in their master's
# name (sg13g2_nand2_4 drives 4).
def drive_class(name, master, group):
    if re.match(r"(.*/)?(rebuffer|fanout|load_slew|max_cap|wire|split)\d", name):
        return "repair buffers"
    if re.match(r"(.*/)?hold\d", name):
        return "hold buffers"
    found = re.search(r"_(\d+)$", master)
    drive = int(found.group(1)) if found else 1
    return "%s, drive %s" % (group.lower(), "1" if drive <= 1 else "2" if drive == 2 else "4 and up")


def read_liberty(paths):
    outputs = collections.defaultdict(set)
    sequential = set()
    gates = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
                    outputs[cell].add(pin)
                if re.match(r"\s*(ff|latch|ff_bank|memory)\s*\(", line) and cell:
                    sequential.add(cell)
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line) and cell:
                    gates.add(cell)
    if not outputs:
        sys.exit("power_units: no output pins in the Liberty files")
    return outputs, sequential - gates


# A macro's clock energy is priced by its edges, and its output switching and
# leakage stay the timer's.
def price_srams(cells, path):
    priced = 0
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words:
                continue
            name = words[0].replace(".", "/", 1)
            if len(words) != 3 or name not in cells or cells[name][0] != "Macro":
                sys.exit("power_units: unparsed line or unknown macro in %s: %s" % (path, line.strip()))
            group, master, _, rest = cells[name]
            cells[name] = (group, master, float(words[2]) + rest, rest)
            priced += 1
    if priced != sum(1 for group, _, _, _ in cells.values() if group == "Macro"):
        sys.exit("power_units: %s does not price every macro" % path)


def read_cells(path):
    cells = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                sys.exit("power_units: unparsed line in %s: %s" % (path, line.strip()))
            cells[words[0]] = (words[2], words[1], float(words[6]), float(words[4]) + float(words[5]))
    if not cells:
        sys.exit("power_units: no cells in %s" % path)
    return cells


class Netlist:
    """One level's cells and nets, with each cell's unit by name or fan-out."""

    def __init__(self, path, outputs, sequential, units):
        self.rules = [(re.compile(pattern), unit) for pattern, unit in units]
        self.masters = {}
        self.drives = collections.defaultdict(list)
        self.driver = {}
        self.clock_nets = {}
        self.loads = collections.defaultdict(list)
        self.ports = set()
        text = open(path).read()
        module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        if not module:
            sys.exit("power_units: no module in %s" % path)
        for found in re.finditer(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M):
            self.ports.add(found.group(1))
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
        for found in instance.finditer(text):
            master, name, body = found.group(1), found.group(2).strip().lstrip("\\"), found.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.masters[name] = master
            for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body, re.S):
                for net in re.findall(r"\\\S+\s|[^\s{},]+", nets):
                    net = net.strip().lstrip("\\")
                    if master in outputs and pin in outputs[master]:
                        self.drives[name].append(net)
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
                        if pin in ("CLK", "A"):
                            self.clock_nets[(name, pin)] = net
        if not self.masters:
            sys.exit("power_units: no cells in %s" % path)
        self.sequential = sequential
        self.outputs = outputs
        self.reached = {}

    def named_unit(self, name):
        for pattern, unit in self.rules:
            if pattern.match(name):
                return unit
        return None

    # A register or macro takes its unit from its name. Logic and clock cells
    # take the unit of the registers that they feed, logic else the unit that
    # its name gives, since the flat netlist names most logic by number alone.
    def unit(self, name, group, partition):
        if name not in self.masters:
            return None, None
        if re.match(NO_ACTIVITY, name):
            return "spares, ties and diodes", "spares, ties and diodes"
        unit = self.named_unit(name)
        if group == "Clock":
            units = self.endpoints(name)
            if len(units) == 1 and "cores" not in units:
                return next(iter(units)), "clock cells by fan-out to one unit"
            if partition:
                return "core clock tree, shared", "clock cells by fan-out to several units"
            if "cores" in units:
                return "clock trunk", "clock cells by fan-out to several units"
            return "uncore clock tree, shared", "clock cells by fan-out to several units"
        if self.masters[name] in self.sequential or group == "Macro":
            return unit or "unnamed registers", "registers and macros by name"
        units = self.endpoints(name)
        if len(units) == 1:
            return next(iter(units)), "logic by fan-out to one unit"
        if unit:
            return unit, "logic by name, fan-out to several units"
        if not units:
            return "unattributed", "logic reaching no register"
        return "several units", "logic by fan-out to several units"

    # Units of the registers, macros and ports that a cell's outputs reach
    # through logic. A register or macro ends the trace.
    def endpoints(self, start):
        if start in self.reached:
            return self.reached[start]
        stack = [(start, iter(self.fanout(start)))]
        active = {start}
        found = {start: set()}
        while stack:
            name, pending = stack[-1]
            advanced = False
            for load in pending:
                if load is None:
                    found[name].add("ports")
                    continue
                master = self.masters.get(load)
                unit = self.named_unit(load)
                if master not in self.outputs:
                    found[name].add("cores")
                    continue
                if master in self.sequential:
                    found[name].add(unit or "unnamed registers")
                    continue
                if load in self.reached:
                    found[name] |= self.reached[load]
                    continue
                if load in active:
                    continue
                active.add(load)
                found[load] = set()
                stack.append((load, iter(self.fanout(load))))
                advanced = True
                break
            if not advanced:
                stack.pop()
                active.discard(name)
                self.reached[name] = found[name]
                if stack:
                    found[stack[-1][0]] |= found[name]
        return self.reached[start]

    # Walk back from a register's clock pin through buffers and inverters to
    # the first clock gate. Gates that synthesis inferred are named
    # clockgate$, and a core's root gate stops the whole core in WFI.
    def clock_gate(self, name):
        net = self.clock_nets.get((name, "CLK"))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return "no gate"
            if re.search(r"(^|/)clockgate\$", driver):
                return "inferred gate"
            if re.search(r"slgcp", self.masters[driver]):
                return "root gate only" if "root_gate" in driver else "unit's own gate"
            net = self.clock_nets.get((driver, "A"))
        return "no gate"

    def fanout(self, name):
        for net in self.drives.get(name, []):
            if net in self.ports:
                yield None
            for load, _ in self.loads.get(net, []):
                yield load


if __name__ == "__main__":
    main()
