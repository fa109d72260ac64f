#!/usr/bin/env python3
"""Scan chain lengths of a partition, read from its gate netlist

Usage: partition_chains.py NETLIST OUT

Writes one line per chain, "chain K LENGTH", after tracing scan_in[K] to
scan_out[K] through buffers, inverters, delay cells, lockup latches and scan flops.
"""
import re
import sys

CHAINS = 8
FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dllrq")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


def fail(message):
    sys.exit(f"partition chains: {message}")


def read_cells(text):
    cells = []
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3), re.S):
            pins[pin] = net.strip()
        cells.append((match.group(1), match.group(2), pins))
    return cells


def main():
    if len(sys.argv) != 3:
        fail("usage: partition_chains.py NETLIST OUT")
    text = open(sys.argv[1]).read()
    if re.search(r"^\s*assign\b", text, re.M):
        fail("the netlist has assign statements, which this trace does not follow")
    cells = read_cells(text)
    if not cells:
        fail(f"no cells in {sys.argv[1]}")

    # Index the chain's elements by the net on their data input.
    followers = {}
    for master, name, pins in cells:
        if FLOP.match(master):
            link = ("SCD", "Q", 1)
        elif LATCH.match(master):
            link = ("D", "Q", 0)
        elif BUFFER.match(master):
            link = ("A", "X", 0)
        elif INVERTER.match(master):
            link = ("A", "Y", 0)
        else:
            continue
        source, output, weight = link
        # A spare cell with an open output is on no chain.
        if source not in pins or output not in pins:
            continue
        followers.setdefault(pins[source], []).append((name, pins[output], weight))

    # Walk each chain from its input to its output. From each net, buffers,
    # inverters, delay cells and latches are passed through to the scan flops or the
    # output that they reach, and exactly one must be reached.
    def reach(net, end, passed):
        found = []
        for name, output, weight in followers.get(net, []):
            if weight:
                found.append((name, output))
            elif output == end:
                found.append((None, end))
            elif name not in passed:
                passed.add(name)
                found += reach(output, end, passed)
        return found

    lengths = []
    for k in range(CHAINS):
        net = f"scan_in[{k}]"
        end = f"scan_out[{k}]"
        length = 0
        seen = set()
        while net != end:
            found = reach(net, end, set())
            if len(found) != 1:
                fail(f"chain {k}: net {net} after {length} flops reaches {len(found)} scan elements")
            name, net = found[0]
            if name is None:
                break
            if name in seen:
                fail(f"chain {k}: loops at {name}")
            seen.add(name)
            length += 1
        print(f"partition chains: chain {k}, {length} flops")
        lengths.append(length)

    with open(sys.argv[2], "w") as out:
        for k, length in enumerate(lengths):
            out.write(f"chain {k} {length}\n")


main()
