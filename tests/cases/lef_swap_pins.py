#!/usr/bin/env python3
# ============================================================================
# lef_swap_pins.py : LEF copy with two pins' shapes swapped
# ============================================================================

import argparse
import re
import sys


def pin_ports(lines, name):
    """Line range of the PORT block inside PIN name."""
    start = None
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {name}":
            start = index
        elif start is not None and line.strip() == f"END {name}":
            body = range(start, index)
            port = next(i for i in body if lines[i].strip() == "PORT")
            end = next(i for i in body if i > port and lines[i].strip() == "END")
            return port + 1, end
    sys.exit(f"lef_swap_pins: no pin {name} in the LEF")


def main():
    parser = argparse.ArgumentParser(description="swap the shapes of two pins in a LEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", default="gw_order_valid")
    parser.add_argument("--second", default="mt_print_valid")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    first = pin_ports(lines, args.first)
    second = pin_ports(lines, args.second)
    if first[0] > second[0]:
        first, second = second, first
    swapped = (lines[:first[0]] + lines[second[0]:second[1]] + lines[first[1]:second[0]]
               + lines[first[0]:first[1]] + lines[second[1]:])
    if not re.search(r"\bRECT\b", "\n".join(swapped)) or swapped == lines:
        sys.exit("lef_swap_pins: the copy is unchanged")
    with open(args.out, "w") as handle:
        handle.write("\n".join(swapped))
    print(f"lef_swap_pins: {args.first} and {args.second} swapped in {args.out}")


if __name__ == "__main__":
    main()
