#!/usr/bin/env python3
"""Scan pins of the partitions in a copy of the top's netlist

The partitions are boxes to the checker, which compares every box input.
The layout threads each partition's scan inputs from lockup latches, where
the RTL chains them from the top's scan_in port and the partition before.
Those pins carry data only while the chains shift, so the copy that the
checker reads gets the RTL's connections on them.
Usage: equiv_scan_pins.py NETLIST_IN NETLIST_OUT
"""
import re
import sys

text = open(sys.argv[1]).read()
instances = list(re.finditer(r"\n\s*crew_core\s+(\\?\S+)\s*\((.*?)\);", text, re.S))
if not instances:
    sys.exit("equiv_scan_pins: no partition in the netlist")


def hart(match):
    return int(re.search(r"([0-9]+)\s*$", match.group(1)).group(1))


def pin(body, name):
    found = re.search(r"\." + name + r"\s*\((.*?)\)\s*(,|$)", body, re.S)
    if not found:
        sys.exit(f"equiv_scan_pins: no {name} connection")
    return found


ordered = sorted(instances, key=hart)
sources = ["scan_in"] + [pin(m.group(2), "scan_out").group(1) for m in ordered[:-1]]
for match, source in sorted(zip(ordered, sources), key=lambda pair: -pair[0].start()):
    body = match.group(2)
    old = pin(body, "scan_in")
    body = body[:old.start(1)] + source + body[old.end(1):]
    start, end = match.span(2)
    text = text[:start] + body + text[end:]
    print(f"equiv_scan_pins: {match.group(1)}.scan_in from {source.split(',')[0].strip()}")
open(sys.argv[2], "w").write(text)
