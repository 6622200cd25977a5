#!/usr/bin/env python3
# ============================================================================
# svf_write.py : MBIST test program of ste as SVF
# ============================================================================

import argparse
import math
import os
import sys

from svf_replay import ToolError, macro_bits, read_netlist

# ----------------------------------------------------------------------------
# TAP instructions (interface specification, section 7.1)
# ----------------------------------------------------------------------------
IR_BITS = 4
IR_CAPTURE = 0x1
IDCODE_VALUE = 0x15E70001


def tap_instructions(macros):
    return {
        "IDCODE":       {"code": 0x1, "bits": 32},
        "MBIST_RUN":    {"code": 0x3, "bits": 2},
        "MBIST_STATUS": {"code": 0x4, "bits": 2 * macros + 2},
        "BYPASS":       {"code": 0xF, "bits": 1},
    }


def traced_macros(netlist):
    instances, drivers = read_netlist(netlist)
    return len(macro_bits(instances, drivers))


# ----------------------------------------------------------------------------
# Bench clocks and run limit
# ----------------------------------------------------------------------------
CLK_PERIOD_NS = 1.205
TCK_PERIOD_NS = 40.0
CYCLE_LIMIT = 20000

# TCK edges between the Update-DR that raises the request and the Capture-DR
# of the status scan, besides the wait: one instruction scan (10) and the
# first three edges of the data scan.
STATUS_OVERHEAD_TCK = 10 + 3


def hex_field(value, bits):
    return f"{value:0{(bits + 3) // 4}X}"


def scan(kind, bits, tdi, tdo=None, mask=None):
    text = f"{kind} {bits} TDI ({hex_field(tdi, bits)})"
    if tdo is not None:
        text += f" TDO ({hex_field(tdo, bits)}) MASK ({hex_field(mask, bits)})"
    return text + ";"


def wait_cycles(clk_period_ns, tck_period_ns, limit):
    return math.floor(limit * clk_period_ns / tck_period_ns) - STATUS_OVERHEAD_TCK


def write_svf(path, instructions, clk_period_ns=CLK_PERIOD_NS, tck_period_ns=TCK_PERIOD_NS,
              limit=CYCLE_LIMIT, source=None):
    idcode = instructions["IDCODE"]
    run = instructions["MBIST_RUN"]
    status = instructions["MBIST_STATUS"]
    macros = (status["bits"] - 2) // 2
    ir_mask = (1 << IR_BITS) - 1
    status_mask = (1 << status["bits"]) - 1
    all_pass = ((1 << macros) - 1) << 2
    expected_status = all_pass | 0b10
    wait = wait_cycles(clk_period_ns, tck_period_ns, limit)
    if wait <= 0:
        raise ValueError(f"no time left to wait within {limit} clk cycles")
    generator = source or os.path.relpath(os.path.abspath(__file__), os.path.dirname(os.path.dirname(
        os.path.dirname(os.path.abspath(__file__)))))

    def code_line(name):
        entry = instructions[name]
        return scan("SIR", IR_BITS, entry["code"], IR_CAPTURE, ir_mask) + f"  ! {name}"

    lines = [
        f"! ste MBIST test program, written by {generator}",
        "! Inputs: TAP instruction codes and register lengths of the interface specification,",
        "! section 7.1, and the run of the test protocol, sections 3.2 and 3.3.",
        "! " + ", ".join(f"{name} 0x{entry['code']:X}/{entry['bits']}" for name, entry in instructions.items()),
        f"! IDCODE 0x{IDCODE_VALUE:08X}, clk {clk_period_ns} ns, tck {tck_period_ns:g} ns, "
        f"limit {limit} clk cycles",
        "",
        "! Setup",
        f"FREQUENCY {1e9 / tck_period_ns:.2E} HZ;",
        "HIR 0;",
        "TIR 0;",
        "HDR 0;",
        "TDR 0;",
        "ENDIR IDLE;",
        "ENDDR IDLE;",
        "",
        "! Reset",
        "TRST ON;",
        "STATE RESET;",
        "TRST OFF;",
        "STATE RESET;",
        "STATE IDLE;",
        "",
        "! Device identity",
        code_line("IDCODE"),
        scan("SDR", idcode["bits"], 0, IDCODE_VALUE, (1 << idcode["bits"]) - 1),
        "",
        "! Start with both backgrounds",
        "! The request rises at Update-DR. Bit 1 stays 0, so the checkerboard pass follows the solid one.",
        code_line("MBIST_RUN"),
        scan("SDR", run["bits"], 0b01, 0b00, 0b11),
        "",
        "! Wait within the cycle limit",
        f"! {limit} clk cycles of {clk_period_ns} ns are {math.floor(limit * clk_period_ns / tck_period_ns)} "
        f"tck cycles, of which {STATUS_OVERHEAD_TCK} go to the",
        "! instruction scan below and to reaching Capture-DR of the status scan.",
        code_line("MBIST_STATUS"),
        f"RUNTEST {wait} TCK;",
        "",
        f"! Status of {macros} macros: done 1, busy 0, every pass bit 1, every fail bit 0",
        scan("SDR", status["bits"], 0, expected_status, status_mask),
        "",
        "! Clear the request for the next run",
        code_line("MBIST_RUN"),
        scan("SDR", run["bits"], 0b00, 0b01, 0b11),
        "RUNTEST 4 TCK;",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return wait


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="gate-level netlist whose macros the status covers")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clk-period-ns", type=float, default=CLK_PERIOD_NS)
    parser.add_argument("--tck-period-ns", type=float, default=TCK_PERIOD_NS)
    parser.add_argument("--limit", type=int, default=CYCLE_LIMIT)
    args = parser.parse_args()

    try:
        macros = traced_macros(args.netlist)
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        wait = write_svf(args.output, tap_instructions(macros), clk_period_ns=args.clk_period_ns,
                         tck_period_ns=args.tck_period_ns, limit=args.limit)
    except (ToolError, OSError, ValueError) as error:
        print(f"svf_write: ERROR {error}")
        return 2
    print(f"svf_write: {args.output} written for {macros} macros, status read {wait + STATUS_OVERHEAD_TCK} "
          f"tck cycles after the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
