#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : gate-level scan shift run of ste
# ============================================================================

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MEMORY_MODELS = [f"{ROOT}/tb/fakeram7_256x32_model.v", f"{ROOT}/tb/fakeram_256x64_model.v"]
CHECKED_CELLS = ["TIEHIx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L", "DLLx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_R",
                 "SDFHx1_ASAP7_75t_L", "DFFASRHQNx1_ASAP7_75t_L"]

# Verilator spends its time in the C++ build, so the build is not optimized.
VERILATOR = ["verilator", "--binary", "--timing", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


class RunError(Exception):
    pass


def run(step, command, log, timeout, cpu=None, env=None, expect=None, label="scan_shift"):
    if cpu is not None:
        command = ["taskset", "-c", str(cpu)] + command
    start = time.time()

    # Each step runs in its own process group, so a time-out also ends the
    # compilers that Verilator starts through make.
    try:
        with open(log, "w") as out:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise RunError(f"{step} timed out after {timeout} s (log {log})")
    except OSError as error:
        raise RunError(f"{step} could not start: {error}")
    with open(log) as out:
        text = out.read()
    if status != 0 or (expect is not None and expect not in text):
        tail = "\n".join(text.splitlines()[-15:])
        raise RunError(f"{step} failed with exit {status} (log {log}):\n{tail}")
    print(f"{label}: {step} done in {time.time() - start:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cpus", default="11,12")
    parser.add_argument("--margin", type=int, default=200)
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

        with open(args.chains) as text:
            plan = json.load(text)
        shift_cycles = max(chain["length"] for chain in plan["chains"]) + args.margin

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

        # Simulations, one per CPU
        design = [f"{HERE}/scan_shift_tb.sv", netlist, cells] + MEMORY_MODELS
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
            run("shift build (Icarus)", ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", f"{work}/shift.vvp"]
                + design, f"{logs}/shift_icarus_build.log", 600, cpus[0])
            run("shift run (Icarus)", ["vvp", "-n", f"{work}/shift.vvp", f"+dump={icarus_dump}"] + plusargs,
                f"{logs}/shift_icarus.log", 900, cpus[0])

        def verilator_side():
            run("shift build (Verilator)", VERILATOR + ["-j", "1", "--top-module", "scan_shift_tb", "-Mdir",
                                                        f"{work}/verilator_shift"] + design,
                f"{logs}/shift_verilator_build.log", 900, cpus[1])
            run("shift run (Verilator)", [f"{work}/verilator_shift/Vscan_shift_tb", f"+dump={verilator_dump}"]
                + plusargs, f"{logs}/shift_verilator.log", 300, cpus[1])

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

    except (RunError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"scan_shift: ERROR {error}")
        print("scan_shift: FAIL (check could not run)")
        return 2

    # Chains
    try:
        result = subprocess.run([sys.executable, f"{HERE}/scan_shift_check.py", "--chains", args.chains,
                                 "--netlist", netlist, "--models", cells] + MEMORY_MODELS
                                + ["--dumps", icarus_dump, verilator_dump], timeout=300)
    except subprocess.TimeoutExpired:
        print("scan_shift: ERROR chain check timed out after 300 s")
        print("scan_shift: FAIL (check could not run)")
        return 2
    print(f"scan_shift: run time {time.time() - started:.0f} s")
    return result.returncode if result.returncode in (0, 1) else 2


if __name__ == "__main__":
    sys.exit(main())
