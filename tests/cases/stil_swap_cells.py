#!/usr/bin/env python3
# ============================================================================
# stil_swap_cells.py : chain plan copy with two cells of one chain swapped
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.chains) as text:
        plan = json.load(text)
    chain = next((c for c in plan["chains"] if c.get("index") == args.chain), None)
    if chain is None:
        sys.exit(f"stil_swap_cells: no chain {args.chain} in {args.chains}")

    # Two flops a third of the chain apart, lockup latches left in place
    cells = chain["cells"]
    flops = [k for k, name in enumerate(cells) if not name.replace("\\", "").startswith("scan_lockup_")]
    if len(flops) < 3:
        sys.exit(f"stil_swap_cells: chain {args.chain} is too short")
    first = flops[len(flops) // 3]
    second = flops[2 * len(flops) // 3]
    cells[first], cells[second] = cells[second], cells[first]

    with open(args.output, "w") as out:
        json.dump(plan, out, indent=1)
    print(f"stil_swap_cells: chain {args.chain} cells {first} and {second} swapped "
          f"({cells[second]} and {cells[first]}) in {args.output}")


if __name__ == "__main__":
    main()
