#!/usr/bin/env python3
"""Print a design file's top module or its bench's defines"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file, such as designs/crewkerne_2c.json")
    parser.add_argument("item", choices=("top", "bench-defines"))
    arguments = parser.parse_args()
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"design_info: ERROR: {arguments.design}: {error}", file=sys.stderr)
        return 1

    if arguments.item == "top":
        top = design.get("top")
        if not isinstance(top, str) or not top:
            print(f"design_info: ERROR: {arguments.design} names no top module", file=sys.stderr)
            return 1
        print(top)
        return 0

    # Give each define as a simulator option, NAME or NAME=VALUE.
    defines = (design.get("bench") or {}).get("defines") or []
    if isinstance(defines, dict):
        defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]
    if not isinstance(defines, list) or not all(isinstance(item, str) and item for item in defines):
        print(f"design_info: ERROR: {arguments.design}: the bench's defines are not a list of names",
              file=sys.stderr)
        return 1
    print(" ".join(f"-D{item}" for item in defines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
