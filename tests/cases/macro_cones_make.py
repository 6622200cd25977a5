#!/usr/bin/env python3
# ============================================================================
# macro_cones_make.py : small macro netlist database for macro_cones.py
# ============================================================================

import argparse
import os
import sys

try:
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-threads", "1", "-exit", __file__] + sys.argv[1:])

TOP = "macro_cones_top"


def main():
    parser = argparse.ArgumentParser(description="link a gate-level netlist with one SRAM macro into a database")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.lef + [args.verilog]:
        if not os.path.isfile(path):
            sys.exit(f"macro_cones_make: cannot read {path}")

    tech = Tech()
    for path in args.lef:
        tech.readLef(path)
    design = Design(tech)
    design.readVerilog(args.verilog)
    design.link(TOP)
    if design.getBlock() is None:
        sys.exit(f"macro_cones_make: {args.verilog} did not link as {TOP}")
    design.writeDb(args.out)
    print(f"macro_cones_make: wrote {args.out} with {len(design.getBlock().getInsts())} instances")


if __name__ == "__main__":
    main()
