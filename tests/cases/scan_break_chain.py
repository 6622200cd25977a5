#!/usr/bin/env python3
# ============================================================================
# scan_break_chain.py : netlist copy with one scan chain broken
# ============================================================================

import argparse
import json
import re
import sys


def find_instance(verilog, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"(^|\s)" + re.escape(escaped) + r"\s*\((.*?)\);", verilog, re.S)
    if not match:
        sys.exit(f"scan_break_chain: instance {name} not found in the netlist")
    return match


def scan_input(verilog, name):
    match = find_instance(verilog, name)
    pin = re.search(r"\.SI\(([^)]*)\)", match.group(2))
    if not pin:
        sys.exit(f"scan_break_chain: {name} has no SI connection")
    return match, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--mode", choices=["cut", "skip"], required=True,
                        help="cut leaves SI open, skip feeds SI from the previous flop's SI")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.chains) as text:
        plan = json.load(text)
    cells = [c.replace("\\", "") for c in plan["chains"][args.chain]["cells"]]
    with open(args.netlist) as text:
        verilog = text.read()

    # A flop near the middle whose predecessor is a flop too
    position = len(cells) // 2
    while position < len(cells) and (cells[position].startswith("scan_lockup_")
                                     or cells[position - 1].startswith("scan_lockup_")):
        position += 1
    target = cells[position]
    match, pin = scan_input(verilog, target)

    if args.mode == "cut":
        replacement = ".SI()"
        note = f"SI of {target} left open"
    else:
        _, previous_pin = scan_input(verilog, cells[position - 1])
        replacement = f".SI({previous_pin.group(1)})"
        note = f"SI of {target} moved from {pin.group(1)} to {previous_pin.group(1)}, so {cells[position - 1]} is skipped"

    body_start = match.start(2)
    start = body_start + pin.start()
    end = body_start + pin.end()
    with open(args.output, "w") as out:
        out.write(verilog[:start] + replacement + verilog[end:])
    print(f"scan_break_chain: chain {args.chain}, position {position}: {note}")


if __name__ == "__main__":
    main()
