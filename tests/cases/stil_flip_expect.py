#!/usr/bin/env python3
# ============================================================================
# stil_flip_expect.py : STIL copy with one expected unload bit flipped
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--label", default="pattern_1")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.stil) as text:
        lines = text.read().split("\n")

    # The scan_out data of the chain in the labelled Call
    start = next((k for k, line in enumerate(lines) if line.strip().startswith(f'"{args.label}": Call')), None)
    if start is None:
        sys.exit(f"stil_flip_expect: no Call labelled {args.label} in {args.stil}")
    pattern = re.compile(rf'^(\s*"scan_out\[{args.chain}\]"=)([LHX]+);$')
    target = next((k for k in range(start, len(lines)) if pattern.match(lines[k])), None)
    if target is None:
        sys.exit(f"stil_flip_expect: no scan_out[{args.chain}] data after {args.label}")
    prefix, data = pattern.match(lines[target]).groups()
    compared = [k for k, c in enumerate(data) if c in "LH"]
    if not compared:
        sys.exit(f"stil_flip_expect: scan_out[{args.chain}] of {args.label} is masked")
    position = compared[len(compared) // 2]
    flipped = "H" if data[position] == "L" else "L"
    lines[target] = f"{prefix}{data[:position]}{flipped}{data[position + 1:]};"

    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"stil_flip_expect: scan_out[{args.chain}] strobe {position} of {args.label} expects {flipped} "
          f"in {args.output}")


if __name__ == "__main__":
    main()
