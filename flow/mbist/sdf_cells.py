#!/usr/bin/env python3
# ============================================================================
# sdf_cells.py : kit cell models with specify blocks for SDF runs
# ============================================================================

import argparse
import glob
import os
import re
import sys

# The kit ships RVT models only. The netlist's LVT and SLVT cells take the RVT
# function under their own name, and the SDF supplies their timing.
# The models' 10 ps precision would round most ASAP7 delays, so it is set to 1 ps.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sources = sorted(glob.glob(f"{flow_home}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        sys.exit(f"sdf_cells: ERROR no RVT models in {flow_home}/platforms/asap7/verilog/stdcell")

    # Kit modules and primitives
    modules = {}
    primitives = {}
    for source in sources:
        with open(source) as text:
            verilog = text.read()
        for match in re.finditer(r"`celldefine\s*\nmodule\s+(\w+)_ASAP7_75t_R\b.*?endmodule", verilog, re.S):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"primitive\s+(\w+).*?endprimitive", verilog, re.S):
            primitives.setdefault(match.group(1), match.group(0))

    with open(args.netlist) as text:
        masters = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s", text.read(), re.M))
    missing = sorted(f"{base}_ASAP7_75t_{vt}" for base, vt in masters if base not in modules)
    if missing:
        sys.exit(f"sdf_cells: ERROR no kit model for {' '.join(missing)}")

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for base, vt in sorted(masters):
            body = modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{vt}")
            out.write(body + "\n`endcelldefine\n\n")
    print(f"sdf_cells: {len(masters)} masters from {len(sources)} kit files, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
