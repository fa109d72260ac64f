#!/usr/bin/env python3
"""Count and price the clock edges of every SRAM macro in a VCD window."""

import argparse
import re
import sys

PORTS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DOUT")
KINDS = ("read", "same_word_read", "write", "idle_read_enable", "idle", "unknown")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="VCD window, such as one that vcd_window.py cut")
    parser.add_argument("--macro", default=r"\.u_macro$", help="pattern of a macro's scope name")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the macros, for their clock energy")
    parser.add_argument("--table", help="write every macro's counts and clock power here")
    parser.add_argument("--power", help="write every macro's clock power in mW here, one macro a line")
    arguments = parser.parse_args()

    energies = read_energies(arguments.liberty)
    with open(arguments.dump, "rb") as dump:
        macros, codes, widths, step_ns = read_header(dump, re.compile(arguments.macro))
        if not macros:
            sys.exit("imem_reads: no macro scope in %s" % arguments.dump)
        masters = {}
        for name in macros:
            masters[name] = master_of(widths[name], energies) if energies else None
        counts, length_ns = count_edges(dump, macros, codes, masters, energies, step_ns)
    if length_ns <= 0:
        sys.exit("imem_reads: the window in %s has no length" % arguments.dump)

    lines = ["%-32s" % "macro" + "".join(" %14s" % kind for kind in KINDS) + " %10s" % "clock_mW"]
    for name in sorted(macros):
        counts[name]["mW"] = counts[name]["energy_pJ"] / length_ns
        lines.append("%-32s" % name + "".join(" %14d" % counts[name][kind] for kind in KINDS) +
                     " %10.4f" % counts[name]["mW"])
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("\n".join(lines) + "\n")
    if arguments.power:
        if not energies:
            sys.exit("imem_reads: pricing the edges needs the macros' Liberty")
        unknown = sum(counts[name]["unknown"] for name in macros)
        if unknown:
            sys.exit("imem_reads: %d edges with an unknown enable cannot be priced" % unknown)
        with open(arguments.power, "w") as power:
            for name in sorted(macros):
                power.write("%s %s %.6f\n" % (name, masters[name], counts[name]["mW"]))

    # instruction memory reads of each core
    cores = sorted({name.split(".")[0] for name in macros if ".u_imem_data." in name + "."})
    if not cores:
        sys.exit("imem_reads: no instruction memory macro in %s" % arguments.dump)
    for core in cores:
        data = counts["%s.u_imem_data.u_macro" % core]
        check = counts.get("%s.u_imem_check.u_macro" % core)
        if check is None:
            sys.exit("imem_reads: %s has no instruction check-bit macro" % core)
        print("imem_reads: %s instruction memory %d reads (%d of the word read before), check bits %d reads,"
              " of %d edges" % (core, data["read"], data["same_word_read"], check["read"], data["edges"]))
    print("imem_reads: %d reads over %d cores in %.0f ns" %
          (sum(counts["%s.u_imem_data.u_macro" % core]["read"] for core in cores), len(cores), length_ns))
    if energies:
        print("imem_reads: SRAM clock power %.3f mW, by each edge's enables and the Liberty's energy" %
              sum(counts[name]["mW"] for name in macros))


# Read the clock pin's energy of each macro under each condition of its
# enables, from the internal_power groups of A_CLK.
def read_energies(paths):
    energies = {}
    for path in paths:
        text = open(path).read()
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        clock = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S)
        if not cell or not clock:
            sys.exit("imem_reads: no cell with an A_CLK pin in %s" % path)
        conditions = []
        for group in re.split(r"internal_power\s*\(\s*\)", clock.group(1))[1:]:
            when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
            rise = re.search(r"rise_power\s*\(\s*\"scalar\"\s*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE+]+)", group)
            fall = re.search(r"fall_power\s*\(\s*\"scalar\"\s*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE+]+)", group)
            if not when or not rise or not fall:
                sys.exit("imem_reads: unparsed clock power of %s in %s" % (cell.group(1), path))
            expression = when.group(1).replace("!", " not ").replace("&", " and ").replace("|", " or ")
            conditions.append((compile(expression.strip(), path, "eval"), float(rise.group(1)), float(fall.group(1))))
        if len(conditions) != 8:
            sys.exit("imem_reads: %d clock conditions of %s, against 8" % (len(conditions), cell.group(1)))
        energies[cell.group(1)] = conditions
    return energies


# The macro's Liberty cell by its word count and width, as the dump gives
# them on its address and data output.
def master_of(width, energies):
    size = "%dx%d" % (2 ** width["A_ADDR"], width["A_DOUT"])
    found = [cell for cell in energies if "_%s_" % size in cell]
    if len(found) != 1:
        sys.exit("imem_reads: no single Liberty cell of %s among %s" % (size, ", ".join(energies)))
    return found[0]


# Find each macro scope's clock, enable, read, write, address and output
# pins. Names are the scope path below the design, with dots, such as
# u_core0.u_imem_data.u_macro.
def read_header(dump, pattern):
    path = []
    macros = {}
    codes = {}
    widths = {}
    step_ns = None
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    for line in dump:
        text = line.decode()
        words = text.split()
        if not words:
            continue
        scale = re.match(r"\s*\$timescale\s+([0-9.]+)\s*(fs|ps|ns|us)", text)
        if scale:
            step_ns = float(scale.group(1)) * units[scale.group(2)]
        if words[0] == "$scope":
            path.append(words[2].replace("\\", ""))
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and path and pattern.search(path[-1]) and words[4] in PORTS:
            name = ".".join(path[2:])
            macros.setdefault(name, {})[words[4]] = words[3]
            widths.setdefault(name, {})[words[4]] = int(words[2])
            codes.setdefault(words[3].encode(), set()).add(name)
        elif words[0] == "$enddefinitions":
            break
    if step_ns is None:
        sys.exit("imem_reads: the dump gives no time scale")
    for name, ports in macros.items():
        missing = [port for port in PORTS if port not in ports]
        if missing:
            sys.exit("imem_reads: macro %s has no %s in the dump" % (name, ", ".join(missing)))
    return macros, codes, widths, step_ns


# Each edge is judged on the enables as they stood before its time step,
# because the netlist runs without delays, so the flops that drive the
# enables change in the same step as the clock that they see.
def count_edges(dump, macros, codes, masters, energies, step_ns):
    values = {}
    step = {}
    counts = {name: dict.fromkeys(KINDS + ("edges",), 0) for name in macros}
    for name in counts:
        counts[name]["energy_pJ"] = 0.0
    last_address = {}
    clocks = {}
    for name in macros:
        clocks.setdefault(macros[name]["A_CLK"].encode(), []).append(name)
    first = True
    now = 0
    for line in dump:
        head = line[:1]
        if head == b"#":
            if not first:
                judge_step(step, values, clocks, macros, counts, last_address, masters, energies)
            first = False
            values.update(step)
            step = {}
            now = int(line[1:])
        elif head in b"01xzXZ" and head:
            code = line[1:].rstrip()
            if code in codes:
                step[code] = head
        elif head in b"bB" and head:
            value, code = line[1:].split()
            if code in codes:
                step[code] = value
    judge_step(step, values, clocks, macros, counts, last_address, masters, energies)
    return counts, now * step_ns


# A read of the same address as the macro's previous read finds that word
# already on the outputs, since the macro holds them between reads.
def judge_step(step, values, clocks, macros, counts, last_address, masters, energies):
    for code, value in step.items():
        if code not in clocks or values.get(code) not in (b"0", b"1") or value == values.get(code):
            continue
        rising = value == b"1"
        for name in clocks[code]:
            ports = macros[name]
            enable, write, read = (values.get(ports[port].encode()) for port in ("A_MEN", "A_WEN", "A_REN"))
            known = all(level in (b"0", b"1") for level in (enable, write, read))
            if energies and known:
                state = {"A_MEN": enable == b"1", "A_WEN": write == b"1", "A_REN": read == b"1"}
                for condition, rise, fall in energies[masters[name]]:
                    if eval(condition, {}, state):
                        counts[name]["energy_pJ"] += rise if rising else fall
            if not rising:
                continue
            if not known:
                kind = "unknown"
            elif enable == b"1" and write == b"1":
                kind = "write"
            elif enable == b"1" and read == b"1":
                kind = "read"
            elif read == b"1":
                kind = "idle_read_enable"
            else:
                kind = "idle"
            counts[name][kind] += 1
            counts[name]["edges"] += 1
            if kind == "read":
                address = values.get(ports["A_ADDR"].encode())
                if address is not None and address == last_address.get(name) and b"x" not in address.lower():
                    counts[name]["same_word_read"] += 1
                last_address[name] = address


if __name__ == "__main__":
    main()
