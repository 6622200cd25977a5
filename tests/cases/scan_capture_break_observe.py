#!/usr/bin/env python3
# ============================================================================
# scan_capture_break_observe.py : netlist copy with one observe bit inverted
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--wrapper", required=True, help="wrapper instance, e.g. u_engine.u_sell_table[1].u_sram")
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        verilog = text.read()

    # Observe flop of the bit, named after the register by synthesis
    stem = re.escape(f"{args.wrapper}.observe[{args.bit}]")
    found = list(re.finditer(r"(^|\s)\\(" + stem + r"\S*)\s+\((.*?)\);", verilog, re.S))
    if len(found) != 1:
        sys.exit(f"scan_capture_break_observe: {len(found)} flops named {args.wrapper}.observe[{args.bit}]")
    match = found[0]
    pin = re.search(r"\.D\(([^)]*)\)", match.group(3))
    if not pin or not pin.group(1).strip():
        sys.exit(f"scan_capture_break_observe: {match.group(2)} has no D connection")
    inverters = sorted(set(re.findall(r"^\s*(INVx1_ASAP7_75t_\w+)\s", verilog, re.M)))
    if not inverters:
        sys.exit("scan_capture_break_observe: no INVx1 cell in the netlist")

    # D is fed through an added inverter, so the flop still captures its own
    # D pin but no longer the value the wrapper formula gives.
    line = verilog.rfind("\n", 0, match.start(2)) + 1
    start = match.start(3) + pin.start()
    stop = match.start(3) + pin.end()
    added = (f" wire scan_capture_bad_d;\n"
             f" {inverters[0]} scan_capture_bad_inverter (.A({pin.group(1)}),\n    .Y(scan_capture_bad_d));\n")
    with open(args.output, "w") as out:
        out.write(verilog[:line] + added + verilog[line:start] + ".D(scan_capture_bad_d)" + verilog[stop:])
    print(f"scan_capture_break_observe: D of {match.group(2)} now inverted from {pin.group(1)}")


if __name__ == "__main__":
    main()
