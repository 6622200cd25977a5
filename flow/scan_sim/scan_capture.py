#!/usr/bin/env python3
# ============================================================================
# scan_capture.py : gate-level scan capture run of ste
# ============================================================================

import argparse
import functools
import os
import shutil
import subprocess
import sys
import threading
import time

from scan_capture_check import read_plan, write_probes
from scan_shift import CHECKED_CELLS, HERE, MEMORY_MODELS, VERILATOR, RunError
from scan_shift import run as run_step
from scan_shift_check import CheckError, read_netlist

run = functools.partial(run_step, label="scan_capture")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cpus", default="11,12")
    args = parser.parse_args()
    started = time.time()

    try:
        for path in [args.db or args.netlist, args.chains] + MEMORY_MODELS:
            if not os.path.isfile(path):
                raise RunError(f"missing file {path}")
        for tool in ["yosys", "iverilog", "vvp", "verilator", "taskset"] + (["openroad"] if args.db else []):
            if shutil.which(tool) is None:
                raise RunError(f"missing tool {tool}")
        cpus = args.cpus.split(",")
        if len(cpus) != 2:
            raise RunError("--cpus takes two CPU numbers")

        work = os.path.abspath(args.work)
        logs = f"{work}/logs"
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(logs)

        chains = read_plan(args.chains)
        shift_cycles = max(chain["length"] for chain in chains)

        # Netlist
        netlist = f"{work}/netlist.v"
        if args.db:
            env = dict(os.environ, SCAN_DB=os.path.abspath(args.db), SCAN_NETLIST=netlist)
            run("netlist", ["openroad", "-no_splash", "-exit", f"{HERE}/scan_netlist.tcl"],
                f"{logs}/netlist.log", 600, cpus[0], env)
        else:
            shutil.copyfile(args.netlist, netlist)

        # Cell models
        cells = f"{work}/cells.v"
        run("cell models", [sys.executable, f"{HERE}/scan_cells.py", "--netlist", netlist, "--output", cells,
                            "--memory-models"] + MEMORY_MODELS + ["--also"] + CHECKED_CELLS,
            f"{logs}/cells.log", 300, cpus[0])

        # Pin probes
        instances, _ = read_netlist(netlist)
        flops, memories = write_probes(chains, instances, f"{work}/scan_capture_probes.svh")
        print(f"scan_capture: probes on {flops} scan flops and {memories} macros", flush=True)

        # Simulations, one per CPU
        design = [f"{HERE}/scan_capture_tb.sv", netlist, cells] + MEMORY_MODELS
        plusargs = [f"+shift_cycles={shift_cycles}"]
        icarus_dump = f"{work}/icarus.dump"
        verilator_dump = f"{work}/verilator.dump"

        def icarus_side():
            run("cell check (Icarus)", ["iverilog", "-g2012", "-o", f"{work}/cells_tb.vvp",
                                        f"{HERE}/scan_cells_tb.sv", cells],
                f"{logs}/cells_tb_icarus_build.log", 300, cpus[0])
            run("cell check run (Icarus)", ["vvp", "-n", f"{work}/cells_tb.vvp"],
                f"{logs}/cells_tb_icarus.log", 60, cpus[0], expect="CELL CHECK PASS")
            run("cell check (Verilator)", VERILATOR + ["-j", "1", "--top-module", "scan_cells_tb", "-Mdir",
                                                       f"{work}/verilator_cells", f"{HERE}/scan_cells_tb.sv", cells],
                f"{logs}/cells_tb_verilator_build.log", 300, cpus[0])
            run("cell check run (Verilator)", [f"{work}/verilator_cells/Vscan_cells_tb"],
                f"{logs}/cells_tb_verilator.log", 60, cpus[0], expect="CELL CHECK PASS")
            run("capture build (Icarus)", ["iverilog", "-g2012", "-s", "scan_capture_tb", "-I", work,
                                           "-o", f"{work}/capture.vvp"] + design,
                f"{logs}/capture_icarus_build.log", 600, cpus[0])
            run("capture run (Icarus)", ["vvp", "-n", f"{work}/capture.vvp", f"+dump={icarus_dump}"] + plusargs,
                f"{logs}/capture_icarus.log", 900, cpus[0])

        def verilator_side():
            run("capture build (Verilator)", VERILATOR + ["-j", "1", "--top-module", "scan_capture_tb", f"-I{work}",
                                                          "-Mdir", f"{work}/verilator_capture"] + design,
                f"{logs}/capture_verilator_build.log", 900, cpus[1])
            run("capture run (Verilator)", [f"{work}/verilator_capture/Vscan_capture_tb", f"+dump={verilator_dump}"]
                + plusargs, f"{logs}/capture_verilator.log", 300, cpus[1])

        errors = []

        def guarded(side):
            try:
                side()
            except RunError as error:
                errors.append(str(error))

        threads = [threading.Thread(target=guarded, args=(side,)) for side in (icarus_side, verilator_side)]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        if errors:
            raise RunError("\n".join(errors))

    except (RunError, CheckError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"scan_capture: ERROR {error}")
        print("scan_capture: FAIL (check could not run)")
        return 2

    # Capture check
    try:
        result = subprocess.run([sys.executable, f"{HERE}/scan_capture_check.py", "--chains", args.chains,
                                 "--netlist", netlist, "--dumps", icarus_dump, verilator_dump], timeout=300)
    except subprocess.TimeoutExpired:
        print("scan_capture: ERROR capture check timed out after 300 s")
        print("scan_capture: FAIL (check could not run)")
        return 2
    print(f"scan_capture: run time {time.time() - started:.0f} s")
    return result.returncode if result.returncode in (0, 1) else 2


if __name__ == "__main__":
    sys.exit(main())
