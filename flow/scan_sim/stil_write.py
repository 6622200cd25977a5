#!/usr/bin/env python3
# ============================================================================
# stil_write.py : STIL scan patterns of ste from the chain plan
# ============================================================================

import argparse
import json
import os
import random
import re
import sys

CHAINS = 12
IDCODE_VALUE = 0x15E7_0001
IR_SCAN_MODE = 0x2
TEST_PINS = ["clk", "pclk", "tck", "trst_n", "rst_n", "presetn", "tap_tms", "tap_tdi", "scan_en"]

# Timing in ps
TCK_PERIOD = 4820
SHIFT_PERIOD = 10000
SHIFT_EDGE = 5500
SHIFT_STROBE = 5000
AT_SPEED_PERIOD = 1205
AT_SPEED_EDGE = 603


class WriteError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "").strip()


def quoted(name):
    return f'"{name}"'


# ============================================================================
# Ports and plan
# ============================================================================

def read_ports(path):
    """Port bits of module ste in header order, buses LSB first."""
    with open(path) as text:
        verilog = text.read()
    match = re.search(r"^module\s+ste\s*\((.*?)\);(.*?)^endmodule", verilog, re.M | re.S)
    if not match:
        raise WriteError(f"no module ste in {path}")
    order = [p.strip() for p in match.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, msb, lsb)
    ports = []
    for name in order:
        if name not in declared:
            raise WriteError(f"port {name} of ste has no declaration in {path}")
        direction, msb, lsb = declared[name]
        if direction == "inout":
            raise WriteError(f"inout port {name} is not supported")
        if msb == "":
            ports.append((name, direction))
        else:
            low, high = sorted((int(msb), int(lsb)))
            ports += [(f"{name}[{bit}]", direction) for bit in range(low, high + 1)]
    return ports


def read_plan(path):
    with open(path) as text:
        plan = json.load(text)
    chains = plan.get("chains")
    if not isinstance(chains, list) or sorted(c.get("index") for c in chains) != list(range(CHAINS)):
        raise WriteError(f"{path}: expected chains with indices 0 to {CHAINS - 1}")
    chains = sorted(chains, key=lambda c: c["index"])
    for chain in chains:
        cells = [plain_name(c) for c in chain["cells"]]
        flops = [c for c in cells if not c.startswith("scan_lockup_")]
        if len(flops) != chain["length"]:
            raise WriteError(f"plan chain {chain['index']}: {len(flops)} flops listed, length {chain['length']}")
        if chain.get("scan_in", f"scan_in[{chain['index']}]") != f"scan_in[{chain['index']}]" \
                or chain.get("scan_out", f"scan_out[{chain['index']}]") != f"scan_out[{chain['index']}]":
            raise WriteError(f"plan chain {chain['index']}: unexpected scan ports")
        if cells[0].startswith("scan_lockup_") or cells[-1].startswith("scan_lockup_"):
            raise WriteError(f"plan chain {chain['index']}: lockup latch at a chain end")
        chain["plain_cells"] = cells
        chain["flops"] = flops
    return chains


# ============================================================================
# Pattern data
# ============================================================================

def flush_bits(length):
    return "".join("0011"[k % 4] for k in range(length))


def unload_of(load, length):
    """Pin values seen at scan_out for a chain loaded with load, before any capture."""
    data = load[-length:]
    if length % 2:
        data = "".join("1" if b == "0" else "0" for b in data)
    return "".join("H" if b == "1" else "L" for b in data)


def scan_in_data(bits, shifts):
    # Short chains take their extra bits first, so the bits fall out at scan_out.
    return "0" * (shifts - len(bits)) + bits


def scan_out_data(expected, shifts):
    return expected + "X" * (shifts - len(expected))


# ============================================================================
# STIL text
# ============================================================================

def signal_blocks(ports):
    inputs = [n for n, d in ports if d == "input"]
    outputs = [n for n, d in ports if d == "output"]
    for name in TEST_PINS + ["tap_tdo"] + [f"scan_in[{i}]" for i in range(CHAINS)] \
            + [f"scan_out[{i}]" for i in range(CHAINS)]:
        if name not in inputs + outputs:
            raise WriteError(f"the netlist has no port {name}")
    scan_ins = [f"scan_in[{i}]" for i in range(CHAINS)]
    scan_outs = [f"scan_out[{i}]" for i in range(CHAINS)]
    functional_inputs = [n for n in inputs if n not in TEST_PINS and n not in scan_ins]
    functional_outputs = [n for n in outputs if n != "tap_tdo" and n not in scan_outs]

    lines = ["Signals {"]
    width = max(len(n) for n, _ in ports) + 3
    for name, direction in ports:
        kind = "In" if direction == "input" else "Out"
        if name in scan_ins:
            lines.append(f"  {quoted(name):<{width}} {kind} {{ ScanIn; }}")
        elif name in scan_outs:
            lines.append(f"  {quoted(name):<{width}} {kind} {{ ScanOut; }}")
        else:
            lines.append(f"  {quoted(name):<{width}} {kind};")
    lines += ["}", "", "SignalGroups {"]
    groups = [("all_inputs", inputs), ("all_outputs", outputs), ("functional_inputs", functional_inputs),
              ("functional_outputs", functional_outputs), ("si", scan_ins), ("so", scan_outs)]
    for group, members in groups:
        lines.append(f"  {quoted(group)} = '{' + '.join(quoted(m) for m in members)}';")
    lines.append("}")
    return lines, len(functional_inputs), len(functional_outputs)


def scan_structures(chains):
    lines = ["ScanStructures {",
             "  Ann {* ScanCells run from scan_in to scan_out. A ! before a cell marks data inverted from the",
             "         cell before it, because SDFH shifts from its QN pin, which also inverts the data once more",
             "         from the last cell to scan_out. Lockup latches add no shift cycle and are listed by Ann. *}"]
    for chain in chains:
        index = chain["index"]
        lines += [f"  ScanChain \"chain_{index}\" {{",
                  f"    ScanLength    {chain['length']};",
                  f"    ScanIn        \"scan_in[{index}]\";",
                  f"    ScanOut       \"scan_out[{index}]\";",
                  f"    ScanInversion {chain['length'] % 2};"]
        cells = chain["plain_cells"]
        for position, cell in enumerate(cells):
            if cell.startswith("scan_lockup_"):
                lines.append(f"    Ann {{* lockup {quoted(cell)} after {quoted(cells[position - 1])} *}}")
        lines.append("    ScanCells")
        lines += [f"      {'! ' if position else '  '}{quoted(cell)}" for position, cell in enumerate(chain["flops"])]
        lines += ["    ;", "  }"]
    lines.append("}")
    return lines


def waveform(signal, table):
    entries = " ".join(f"{wfc} {{ {' '.join(f'{chr(39)}{t}ps{chr(39)} {e};' for t, e in events)} }}"
                       for wfc, events in table)
    return f"      {quoted(signal):<22} {{ {entries} }}"


def timing():
    drive = [("0", [(0, "D")]), ("1", [(0, "U")])]
    clk_tap = [(k * 1205 + offset, event) for k in range(4) for offset, event in ((0, "D"), (AT_SPEED_EDGE, "U"))]
    lines = ["Timing {",
             "  Ann {* tck runs at four clk periods, the rate of the scan shift and capture benches. *}"]

    # TAP setup
    lines += ["  WaveformTable \"tap\" {", f"    Period '{TCK_PERIOD}ps';", "    Waveforms {",
              waveform("clk", [("0", [(0, "D")]), ("P", clk_tap)]),
              waveform("pclk", [("0", [(0, "D")]), ("P", [(0, "D"), (TCK_PERIOD // 2, "U")])]),
              waveform("tck", [("0", [(0, "D")]), ("P", [(0, "D"), (TCK_PERIOD // 2, "U")])]),
              waveform("functional_inputs", drive),
              waveform("si", drive)]
    for pin in ["trst_n", "rst_n", "presetn", "tap_tms", "tap_tdi", "scan_en"]:
        lines.append(waveform(pin, drive))
    lines += [waveform("tap_tdo", [("X", [(TCK_PERIOD // 2 - 10, "X")]), ("L", [(TCK_PERIOD // 2 - 10, "L")]),
                                   ("H", [(TCK_PERIOD // 2 - 10, "H")])]),
              waveform("functional_outputs", [("X", [(0, "X")])]),
              waveform("so", [("X", [(0, "X")])]),
              "    }", "  }"]

    # Shift at 100 MHz
    lines += ["  Ann {* The shift clock rises 5.5 ns into the cycle, so scan_in changes 4.5 ns after the",
              "         previous rising edge and scan_out is strobed 9.5 ns after it. *}",
              "  WaveformTable \"shift\" {", f"    Period '{SHIFT_PERIOD}ps';", "    Waveforms {",
              waveform("clk", [("0", [(0, "D")]), ("P", [(SHIFT_EDGE - SHIFT_PERIOD // 2, "D"), (SHIFT_EDGE, "U")])]),
              waveform("pclk", [("0", [(0, "D")])]),
              waveform("tck", [("0", [(0, "D")])]),
              waveform("functional_inputs", drive),
              waveform("si", drive)]
    for pin in ["trst_n", "rst_n", "presetn", "tap_tms", "tap_tdi", "scan_en"]:
        lines.append(waveform(pin, drive))
    lines += [waveform("tap_tdo", [("X", [(0, "X")])]),
              waveform("functional_outputs", [("X", [(0, "X")])]),
              waveform("so", [("X", [(SHIFT_STROBE, "X")]), ("L", [(SHIFT_STROBE, "L")]),
                              ("H", [(SHIFT_STROBE, "H")])]),
              "    }", "  }"]

    # Launch and capture at 830.08 MHz
    lines += ["  WaveformTable \"at_speed\" {", f"    Period '{AT_SPEED_PERIOD}ps';", "    Waveforms {",
              waveform("clk", [("0", [(0, "D")]), ("P", [(0, "D"), (AT_SPEED_EDGE, "U")])]),
              waveform("pclk", [("0", [(0, "D")])]),
              waveform("tck", [("0", [(0, "D")])]),
              waveform("functional_inputs", drive),
              waveform("si", drive)]
    for pin in ["trst_n", "rst_n", "presetn", "tap_tms", "tap_tdi", "scan_en"]:
        lines.append(waveform(pin, drive))
    lines += [waveform("tap_tdo", [("X", [(0, "X")])]),
              waveform("functional_outputs", [("X", [(0, "X")])]),
              waveform("so", [("X", [(0, "X")])]),
              "    }", "  }", "}"]
    return lines


def procedures():
    shift = " ".join(f'"scan_in[{i}]"=#;' for i in range(CHAINS)) + " " \
        + " ".join(f'"scan_out[{i}]"=#;' for i in range(CHAINS))
    return ["Procedures {",
            "  \"load_unload\" {",
            "    W \"shift\";",
            "    V { \"scan_en\"=1; \"clk\"=0; \"so\"=XXXXXXXXXXXX; }",
            f"    Shift {{ V {{ \"clk\"=P; {shift} }} }}",
            "  }",
            "  \"capture\" {",
            "    W \"shift\";",
            "    V { \"scan_en\"=0; \"clk\"=0; \"so\"=XXXXXXXXXXXX; }",
            "    W \"at_speed\";",
            "    \"launch\": V { \"clk\"=P; }",
            "    \"capture\": V { \"clk\"=P; }",
            "    W \"shift\";",
            "    V { \"clk\"=0; }",
            "  }",
            "}"]


def tap_vectors(steps):
    lines = []
    for tms, tdi, tdo in steps:
        lines.append(f"    V {{ \"tap_tms\"={tms}; \"tap_tdi\"={tdi}; \"tap_tdo\"={tdo}; }}")
    return lines


def data_scan(bits, expected=None):
    steps = [(1, 0, "X"), (0, 0, "X"), (0, 0, "X")]
    for position, bit in enumerate(bits):
        tdo = "X" if expected is None else "HL"[expected[position] == 0]
        steps.append((int(position == len(bits) - 1), bit, tdo))
    return steps + [(1, 0, "X"), (0, 0, "X")]


def test_setup(input_count, output_count):
    idcode = [(IDCODE_VALUE >> k) & 1 for k in range(32)]
    instruction = [(IR_SCAN_MODE >> k) & 1 for k in range(4)]
    ir_steps = [(1, 0, "X"), (1, 0, "X"), (0, 0, "X"), (0, 0, "X")]
    ir_steps += [(int(k == 3), instruction[k], "HLLL"[k]) for k in range(4)]
    ir_steps += [(1, 0, "X"), (0, 0, "X")]
    functional = f"\\r{input_count} 0"
    lines = ["MacroDefs {",
             "  \"test_setup\" {",
             "    W \"tap\";",
             f"    C {{ \"functional_inputs\"={functional}; \"si\"=000000000000; \"scan_en\"=0; \"tap_tdi\"=0; "
             "\"tap_tdo\"=X; \"functional_outputs\"=" + f"\\r{output_count} X; \"so\"=XXXXXXXXXXXX; }}",
             "    Ann {* resets with clk and pclk running *}",
             "    V { \"trst_n\"=0; \"rst_n\"=0; \"presetn\"=0; \"tap_tms\"=1; \"tck\"=P; \"clk\"=P; \"pclk\"=P; }",
             "    V { }",
             "    V { \"trst_n\"=1; \"tck\"=0; }",
             "    Loop 12 { V { } }",
             "    V { \"rst_n\"=1; \"presetn\"=1; }",
             "    Ann {* reset by TMS *}",
             "    C { \"tck\"=P; }"]
    lines += tap_vectors([(1, 0, "X")] * 4 + [(1, 0, "X"), (0, 0, "X")])
    lines.append("    Ann {* IDCODE read, 32'h15E7_0001 *}")
    lines += tap_vectors(data_scan([0] * 32, idcode))
    lines.append("    Ann {* instruction SCAN_MODE, capture reads 0001 *}")
    lines += tap_vectors(ir_steps)
    lines.append("    Ann {* SCAN_MODE set, then read back *}")
    lines += tap_vectors(data_scan([1], [0]))
    lines += tap_vectors(data_scan([1], [1]))
    lines += ["    Ann {* tck stopped low, pin states of scan *}",
              "    V { \"tck\"=0; \"tap_tms\"=0; \"tap_tdi\"=0; \"tap_tdo\"=X; \"clk\"=0; \"pclk\"=0; }",
              "  }",
              "}"]
    return lines


def call_load(chains, shifts, loads, unloads, label):
    lines = [f"  \"{label}\": Call \"load_unload\" {{"]
    for chain in chains:
        index = chain["index"]
        lines.append(f"    \"scan_out[{index}]\"={scan_out_data(unloads[index], shifts)};")
    for chain in chains:
        index = chain["index"]
        lines.append(f"    \"scan_in[{index}]\"={scan_in_data(loads[index], shifts)};")
    lines.append("  }")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--capture-values", help="unload after capture, recorded by stil_replay.py --record")
    args = parser.parse_args()

    try:
        chains = read_plan(args.chains)
        ports = read_ports(args.netlist)
        shifts = max(chain["length"] for chain in chains)
        generator = random.Random(args.seed)

        # Loads and expected unloads
        flush = {c["index"]: flush_bits(c["length"]) for c in chains}
        first = {c["index"]: "".join(generator.choice("01") for _ in range(c["length"])) for c in chains}
        second = {c["index"]: "".join(generator.choice("01") for _ in range(c["length"])) for c in chains}
        unknown = {c["index"]: "X" * c["length"] for c in chains}
        captured = dict(unknown)
        capture_note = "Every unload bit after the capture is masked (X), because no capture values were given."
        if args.capture_values:
            with open(args.capture_values) as text:
                recorded = json.load(text)
            for chain in chains:
                values = recorded["chains"].get(str(chain["index"]))
                if values is None or len(values) != chain["length"] or set(values) - set("LHX"):
                    raise WriteError(f"{args.capture_values}: no valid values for chain {chain['index']}")
                captured[chain["index"]] = values
            masked = sum(v.count("X") for v in captured.values())
            simulator = {"icarus": "Icarus", "verilator": "Verilator"}[recorded["simulator"]]
            capture_note = (f"The unload after the capture holds values from a gate-level {simulator} "
                            f"simulation of {recorded['netlist']}, not from ATPG. "
                            f"{masked} bits were unknown there and are masked (X).")

        # Text
        signals, input_count, output_count = signal_blocks(ports)
        lines = ["STIL 1.0;", "",
                 "Header {",
                 "  Title \"ste scan patterns\";",
                 f"  Source \"{os.path.basename(args.chains)}\";",
                 "  Ann {* Scan data in Call statements is pin data, applied and strobed in shift order, first",
                 f"         character first. Every chain is shifted {shifts} times, so a short chain takes its extra",
                 "         scan_in bits first and its scan_out string ends in X. *}",
                 "}", ""]
        lines += signals + [""] + scan_structures(chains) + [""] + timing() + [""]
        lines += ["PatternBurst \"ste_burst\" {", "  PatList { \"ste_scan\"; }", "}", "",
                  "PatternExec {", "  PatternBurst \"ste_burst\";", "}", ""]
        lines += procedures() + [""] + test_setup(input_count, output_count) + [""]
        lines += ["Pattern \"ste_scan\" {",
                  "  W \"tap\";",
                  "  \"setup\": Macro \"test_setup\";",
                  "  Ann {* pattern 0, flush 0011 *}"]
        lines += call_load(chains, shifts, flush, unknown, "pattern_0")
        lines.append("  Ann {* pattern 1, random load, flush unloaded *}")
        lines += call_load(chains, shifts, first, {i: unload_of(flush[i], len(flush[i])) for i in flush},
                           "pattern_1")
        lines.append("  Ann {* pattern 2, random load and capture *}")
        lines += call_load(chains, shifts, second, {i: unload_of(first[i], len(first[i])) for i in first},
                           "pattern_2")
        lines.append("  Call \"capture\";")
        lines.append(f"  Ann {{* final unload. {capture_note} *}}")
        lines += call_load(chains, shifts, flush, captured, "unload")
        lines.append("}")

        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as out:
            out.write("\n".join(lines) + "\n")
    except Exception as error:
        print(f"stil_write: ERROR {type(error).__name__}: {error}")
        return 2

    inverted = sum(c["length"] % 2 for c in chains)
    lockups = sum(len(c["plain_cells"]) - c["length"] for c in chains)
    print(f"stil_write: {args.output}: {len(chains)} chains, {sum(c['length'] for c in chains)} cells, "
          f"{inverted} inverting chains, {lockups} lockup latches, {shifts} shifts per load, 3 patterns, "
          f"capture {'from ' + args.capture_values if args.capture_values else 'masked'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
