#!/usr/bin/env python3
"""Cut time windows out of a VCD dump, each into a file of its own."""

import argparse
import itertools
import re
import sys

UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="VCD file")
    parser.add_argument("windows", nargs="+", help="START_NS END_NS OUTPUT for each window, in order")
    arguments = parser.parse_args()
    if len(arguments.windows) % 3:
        sys.exit("vcd_window: give START_NS END_NS OUTPUT for each window")
    windows = []
    for index in range(0, len(arguments.windows), 3):
        start, end, output = arguments.windows[index:index + 3]
        windows.append([float(start), float(end), output])
    for (start, end, _), following in zip(windows, windows[1:] + [None]):
        if end <= start or (following and following[0] < end):
            sys.exit("vcd_window: the windows must be in order and must not overlap")

    with open(arguments.dump) as dump:
        header = []
        for line in dump:
            header.append(escape_divider(line))
            if line.startswith("$enddefinitions"):
                break
        scale = re.search(r"\$timescale\s+([0-9.]+)\s*(fs|ps|ns|us|ms|s)\s+\$end", "".join(header))
        if not scale:
            sys.exit("vcd_window: the dump gives no timescale")
        step_ns = float(scale.group(1)) * UNITS_NS[scale.group(2)]
        values = {}
        pending = None
        for start_ns, end_ns, output in windows:
            pending = cut(dump, pending, header, values, round(start_ns / step_ns),
                          round(end_ns / step_ns), output, step_ns)


# Write the header, the value of every signal at the window's start and every
# change after it, with times counted from the start. Changes before the start
# only update the values, so that each window starts from the true state. The
# time line that ends a window is handed to the next one.
def cut(dump, pending, header, values, start, end, output_name, step_ns):
    changes = 0
    inside = False
    now = None
    lines = dump if pending is None else itertools.chain([pending], dump)
    pending = None
    with open(output_name, "w") as output:
        for line in lines:
            if line.startswith("#"):
                now = int(line[1:])
                if now > end:
                    pending = line
                    break
                if not inside and now > start:
                    write_start(output, header, values)
                    inside = True
                if inside:
                    output.write("#%d\n" % (now - start))
                continue
            if line.startswith("$") or not line.strip():
                continue
            if line[0] in "bBrR":
                value, code = line.split()
                values[code] = value + " "
            else:
                code = line[1:].strip()
                values[code] = line[0]
            if inside:
                output.write(line)
                changes += 1
        if now is None or now < end:
            sys.exit("vcd_window: the dump ends before %.0f ns" % (end * step_ns))
        if not inside:
            write_start(output, header, values)
        output.write("#%d\n" % (end - start))
    print("vcd_window: %d changes from %.0f ns to %.0f ns into %s"
          % (changes, start * step_ns, end * step_ns, output_name))
    return pending


# A flattened netlist names cells such as u_exec_a/_10107_, and the power
# tools read a bare '/' in a dumped name as a level of hierarchy. Escape it, as
# the netlist does, or the pins of those cells get no activity.
def escape_divider(line):
    words = line.split(" ")
    if line.startswith("$scope") and len(words) > 2:
        words[2] = re.sub(r"(?<!\\)/", r"\\/", words[2])
    elif line.startswith("$var") and len(words) > 4:
        words[4] = re.sub(r"(?<!\\)/", r"\\/", words[4])
    return " ".join(words)


def write_start(output, header, values):
    output.writelines(header)
    output.write("#0\n$dumpvars\n")
    for code, value in values.items():
        output.write("%s%s\n" % (value, code))
    output.write("$end\n")


if __name__ == "__main__":
    main()
