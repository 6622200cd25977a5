#!/usr/bin/env python3
# ============================================================================
# scan_cells.py : simulation models of the kit cells in a netlist
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# The clock-gate Liberty entries carry a state table that read_liberty cannot
# translate, so their model is written here: the enable latch is transparent
# while CLK is low, as in the table.
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    print(f"scan_cells: ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def netlist_masters(path):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--memory-models", nargs="+", required=True)
    parser.add_argument("--also", nargs="*", default=[], help="cells to model even if unused")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = f"{flow_home}/platforms/asap7/lib/NLDM"
    libraries = []
    for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
        for vt in ["LVT", "RVT", "SLVT"]:
            found = glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")
            if len(found) != 1:
                fail(f"expected one slow {group} {vt} Liberty file in {lib_dir}, found {len(found)}")
            libraries.append(found[0])

    # Macro models
    memory_modules = {}
    for model in args.memory_models:
        if not os.path.isfile(model):
            fail(f"missing memory model {model}")
        with open(model) as text:
            for name in re.findall(r"^\s*module\s+(\w+)", text.read(), re.M):
                memory_modules[name] = model

    masters = netlist_masters(args.netlist)
    if not masters:
        fail(f"no cell instances found in {args.netlist}")
    wanted = sorted(masters | set(args.also))
    icg = [m for m in wanted if re.match(r"ICGx\w+_ASAP7_75t_\w+$", m)]
    memories = [m for m in wanted if m in memory_modules]
    liberty = [m for m in wanted if m not in icg and m not in memories]

    # Liberty functions to Verilog
    work = os.path.dirname(os.path.abspath(args.output))
    script = os.path.join(work, "scan_cells.ys")
    translated = os.path.join(work, "scan_cells_liberty.v")
    with open(script, "w") as ys:
        for library in libraries:
            ys.write(f"read_liberty -ignore_miss_func {library}\n")
        ys.write("select -none\n")
        for name in liberty:
            ys.write(f"select -add {name}\n")
        ys.write("opt_clean -purge\n")
        ys.write(f"write_verilog -noattr -selected {translated}\n")
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-s", script], env=env, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        fail(f"yosys failed on {script}:\n{result.stdout}{result.stderr}")

    with open(translated) as text:
        verilog = text.read()
    modelled = set(re.findall(r"^module\s+(\S+?)\(", verilog, re.M))
    missing = [m for m in liberty if m not in modelled]
    if missing:
        fail(f"no Liberty function for {len(missing)} cells: {' '.join(missing)}")

    with open(args.output, "w") as out:
        out.write(verilog)
        for name in icg:
            out.write("\n" + ICG_MODEL.format(name=name))
    print(f"scan_cells: {len(liberty)} Liberty models, {len(icg)} clock gates, "
          f"{len(memories)} macros for {len(masters)} masters in {os.path.basename(args.netlist)}")


if __name__ == "__main__":
    main()
