#!/usr/bin/env python3
"""Cut a time window out of a VCD dump."""

import argparse
import re
import sys

UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="VCD file")
    parser.add_argument("start", type=float, help="window start, ns")
    parser.add_argument("end", type=float, help="window end, ns")
    parser.add_argument("output", help="VCD file of the window")
    arguments = parser.parse_args()
    if arguments.end <= arguments.start:
        sys.exit("vcd_window: the window ends before it starts")

    # Keep the header, then the value of every signal at the window's start
    # and every change after it, with times counted from the start.
    header = []
    values = {}
    changes = 0
    now = 0
    inside = False
    with open(arguments.dump) as dump, open(arguments.output, "w") as output:
        for line in dump:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        scale = re.search(r"\$timescale\s+([0-9.]+)\s*(fs|ps|ns|us|ms|s)\s+\$end", "".join(header))
        if not scale:
            sys.exit("vcd_window: the dump gives no timescale")
        step_ns = float(scale.group(1)) * UNITS_NS[scale.group(2)]
        start = round(arguments.start / step_ns)
        end = round(arguments.end / step_ns)

        for line in dump:
            if line.startswith("#"):
                now = int(line[1:])
                if now > end:
                    break
                if not inside and now > start:
                    write_start(output, header, values)
                    inside = True
                if inside:
                    output.write("#%d\n" % (now - start))
                continue
            if line.startswith("$") or not line.strip():
                continue
            if inside:
                output.write(line)
                changes += 1
            elif line[0] in "bBrR":
                value, code = line.split()
                values[code] = value + " "
            else:
                values[line[1:].strip()] = line[0]
        if not inside:
            if now < start:
                sys.exit("vcd_window: the dump ends at %.0f ns, before the window" % (now * step_ns))
            write_start(output, header, values)
        output.write("#%d\n" % (end - start))
    if now < end:
        sys.exit("vcd_window: the dump ends at %.0f ns, inside the window" % (now * step_ns))
    print("vcd_window: %d changes from %.0f ns to %.0f ns" % (changes, arguments.start, arguments.end))


def write_start(output, header, values):
    output.writelines(header)
    output.write("#0\n$dumpvars\n")
    for code, value in values.items():
        output.write("%s%s\n" % (value, code))
    output.write("$end\n")


if __name__ == "__main__":
    main()
