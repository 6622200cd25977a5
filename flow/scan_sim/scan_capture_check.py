#!/usr/bin/env python3
# ============================================================================
# scan_capture_check.py : captured and unloaded scan data against pin samples
# ============================================================================

import argparse
import json
import re
import sys

from scan_shift_check import CHAINS, CheckError, plain_name, read_netlist

EVEN_BITS = 0x5555_5555_5555_5555
ADDRESS_BITS = 8


# ============================================================================
# Probes
# ============================================================================

def read_plan(path):
    with open(path) as text:
        plan = json.load(text)
    chains = plan.get("chains")
    if not isinstance(chains, list) or sorted(c.get("index") for c in chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: expected chains with indices 0 to {CHAINS - 1}")
    return sorted(chains, key=lambda c: c["index"])


def probe_order(chains):
    """Scan flops as (chain, position, name), lockup latches left out."""
    order = []
    for chain in chains:
        flops = [plain_name(c) for c in chain["cells"] if not plain_name(c).startswith("scan_lockup_")]
        if len(flops) != chain["length"]:
            raise CheckError(f"plan chain {chain['index']}: {len(flops)} flops listed, length {chain['length']}")
        order += [(chain["index"], position, name) for position, name in enumerate(flops)]
    return order


def macros(instances):
    found = []
    for name, (master, _) in sorted(instances.items()):
        match = re.match(r"fakeram\w*_(\d+)x(\d+)$", master)
        if match:
            found.append((name, int(match.group(2))))
    return found


def write_probes(chains, instances, path):
    order = probe_order(chains)
    for _, _, name in order:
        if name not in instances or not instances[name][0].startswith("SDF"):
            raise CheckError(f"plan flop {name} is no scan flop in the netlist")
    memories = macros(instances)

    # The pins are read only when a task runs, so that Icarus does not
    # evaluate three continuous probes per flop through the whole run.
    lines = [f"localparam int FLOPS = {len(order)};"]
    for task, pin in (("write_flop_d", "D"), ("write_flop_qn", "QN"), ("write_flop_clk", "CLK")):
        lines += ["", f"task automatic {task}(input int file, input string tag);",
                  f'  $fdisplay(file, "%s %b", tag, {{']
        lines += [f"    u_ste.\\{name} .{pin}," for _, _, name in order]
        lines[-1] = lines[-1].rstrip(",")
        lines += ["  });", "endtask"]
    lines += ["", "task automatic write_macro_inputs(input int file);"]
    for name, width in memories:
        macro = f"u_ste.\\{name} "
        lines.append(f'  $fdisplay(file, "macro %s %0d %b %b %b %b", "{name}", {width}, '
                     f"{macro}.ce_in, {macro}.we_in, {macro}.addr_in, {macro}.wd_in);")
    lines.append("endtask")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(order), len(memories)


# ============================================================================
# Dump
# ============================================================================

def read_dump(path, flops):
    header = {}
    vectors = {}
    memories = []
    rows = []
    finished = False
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("idcode", "ir_capture", "scan_mode", "tap", "flops", "unload") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] in ("d", "qn", "clk_before", "clk_after") and len(fields) == 2:
                if len(fields[1]) != flops:
                    raise CheckError(f"{path}: {fields[0]} holds {len(fields[1])} bits, {flops} expected")
                vectors[fields[0]] = fields[1]
            elif fields[0] == "macro" and len(fields) == 7:
                memories.append((fields[1], int(fields[2]), fields[3], fields[4], fields[5], fields[6]))
            elif fields[0] == "end":
                finished = True
            elif len(fields) == 2 and len(fields[1]) == CHAINS:
                rows.append(fields[1])
            else:
                raise CheckError(f"{path}: unparsed line: {line.strip()[:120]}")
    if not finished:
        raise CheckError(f"{path}: no end line, the simulation stopped early")
    if header.get("tap") != "ok":
        raise CheckError(f"{path}: TAP check failed (IDCODE {header.get('idcode')}, "
                         f"IR capture {header.get('ir_capture')}, SCAN_MODE read back {header.get('scan_mode')})")
    if int(header.get("flops", -1)) != flops:
        raise CheckError(f"{path}: {header.get('flops')} probed flops, {flops} in the plan")
    missing = {"d", "qn", "clk_before", "clk_after"} - set(vectors)
    if missing:
        raise CheckError(f"{path}: no {' '.join(sorted(missing))} sample")
    if int(header.get("unload", -1)) != len(rows):
        raise CheckError(f"{path}: {len(rows)} unload cycles recorded, {header.get('unload')} expected")
    return vectors, memories, rows


# ============================================================================
# Check
# ============================================================================

def invert(bit):
    return {"0": "1", "1": "0"}.get(bit, "x")


def unloaded(rows, chain, length, position):
    """State captured by the flop at position, undoing one inversion per flop passed."""
    cycle = length - 1 - position
    if cycle >= len(rows):
        raise CheckError(f"chain {chain} needs {length} unload cycles, {len(rows)} recorded")
    bit = rows[cycle][CHAINS - 1 - chain]
    if bit not in "01":
        return "x"
    return bit if cycle % 2 else invert(bit)


def word(bits, width):
    """Hex text of a bit list (LSB first); x marks unknown and - missing nibbles."""
    text = ""
    for nibble in range(width // 4 - 1, -1, -1):
        part = bits[nibble * 4:nibble * 4 + 4]
        if "-" in part:
            text += "-"
        elif any(b not in "01" for b in part):
            text += "x"
        else:
            text += f"{int(''.join(reversed(part)), 2):x}"
    return text


def expected_observe(width, ce, we, addr, wdata):
    """Observe word (LSB first) for test mode 1, from the macro input pins."""
    if any(b not in "01" for b in ce + we + addr + wdata):
        return ["x"] * width
    mask = (1 << width) - 1
    value = int(wdata, 2) ^ int(addr * (width // ADDRESS_BITS), 2)
    value ^= (EVEN_BITS & mask) if ce == "1" else 0
    value ^= (~EVEN_BITS & mask) if we == "1" else 0
    return [str((value >> i) & 1) for i in range(width)]


def check(args):
    chains = read_plan(args.chains)
    lengths = {c["index"]: c["length"] for c in chains}
    order = probe_order(chains)
    instances, _ = read_netlist(args.netlist)
    for _, _, name in order:
        if name not in instances or not instances[name][0].startswith("SDF"):
            raise CheckError(f"plan flop {name} is no scan flop in {args.netlist}")
    scan_flops = sum(1 for master, _ in instances.values() if master.startswith("SDF"))

    # Verilator is two-state, so an X in the first (Icarus) dump matches
    # any value in the others.
    dumps = []
    for path in args.dumps:
        with open(path) as text:
            dumps.append(text.read().splitlines())
    for path, lines in zip(args.dumps[1:], dumps[1:]):
        if len(lines) != len(dumps[0]):
            raise CheckError(f"{path} holds {len(lines)} lines, {args.dumps[0]} {len(dumps[0])}")
        for number, (first, other) in enumerate(zip(dumps[0], lines)):
            if len(first) != len(other) or any(a != b and a not in "xz" for a, b in zip(first, other)):
                raise CheckError(f"{path} differs from {args.dumps[0]} at line {number + 1}")
    vectors, memories, rows = read_dump(args.dumps[0], len(order))

    # D pins against unloaded bits
    print(f"{'chain':>5}  {'flops':>5}  {'clocked':>7}  {'held':>4}  {'X':>4}  {'wrong':>5}  result")
    captured = {}
    totals = {"clocked": 0, "held": 0, "x": 0, "wrong": 0, "unclocked": 0}
    examples = {"wrong": [], "x": []}
    for chain in chains:
        index = chain["index"]
        counts = dict.fromkeys(totals, 0)
        for probe, (owner, position, name) in enumerate(order):
            if owner != index:
                continue
            before = vectors["clk_before"][probe]
            after = vectors["clk_after"][probe]
            if (before, after) == ("0", "1"):
                counts["clocked"] += 1
                expected = vectors["d"][probe]
            elif before == after and before in "01":
                counts["held"] += 1
                expected = invert(vectors["qn"][probe])
            else:
                counts["unclocked"] += 1
                expected = "x"
            seen = unloaded(rows, index, lengths[index], position)
            captured[name] = seen
            kind = "x" if seen == "x" or expected not in "01" else "wrong" if seen != expected else None
            if kind:
                counts[kind] += 1
                examples[kind].append(f"chain {index} position {position} {name}: expected {expected}, "
                                      f"unloaded {seen}")
        for key in totals:
            totals[key] += counts[key]
        bad = counts["x"] + counts["wrong"]
        print(f"{index:>5}  {lengths[index]:>5}  {counts['clocked']:>7}  {counts['held']:>4}  {counts['x']:>4}  "
              f"{counts['wrong']:>5}  {'pass' if not bad else 'FAIL'}")
    for kind, found in examples.items():
        for example in found[:args.examples]:
            print(f"scan_capture:   {'mismatch' if kind == 'wrong' else 'X'} {example}")
    checked = len(order)
    print(f"scan_capture: {checked} flops checked ({scan_flops} scan flops in the netlist), "
          f"{totals['clocked']} clocked in capture, {totals['held']} held by a gated clock, "
          f"{totals['x']} X, {totals['wrong']} mismatches")
    failures = totals["x"] + totals["wrong"]
    if totals["unclocked"]:
        print(f"scan_capture: FAIL {totals['unclocked']} flops with an X or falling clock pin at the capture edge")
        failures += 1
    if checked != scan_flops:
        print(f"scan_capture: FAIL the plan holds {checked} flops, the netlist {scan_flops} scan flops")
        failures += 1

    # SRAM wrapper observe registers, one wrapper for each macro of the netlist
    in_netlist = sorted(name for name, _ in macros(instances))
    probed = sorted(name for name, *_ in memories)
    wrappers = {re.sub(r"\.u_macro$", "", name) for name in in_netlist}
    observed = set()
    for flop in captured:
        match = re.match(r"(.+)\.observe\[\d+\]", flop)
        if match:
            observed.add(match.group(1))
    print(f"scan_capture: {len(in_netlist)} macros in the netlist, {len(observed)} wrappers with observe flops "
          f"in the chains")
    if not in_netlist:
        print("scan_capture: FAIL no macro in the netlist")
        failures += 1
    if probed != in_netlist:
        print(f"scan_capture: FAIL {len(probed)} macros probed in the simulation, {len(in_netlist)} in the netlist")
        failures += 1
    for wrapper in sorted(observed - wrappers):
        print(f"scan_capture: FAIL observe flops of {wrapper} beside no macro")
        failures += 1
    print(f"{'wrapper':<36}  {'width':>5}  {'at the macro inputs':>19}  {'unloaded':>16}  result")
    for name, width, ce, we, addr, wdata in memories:
        wrapper = re.sub(r"\.u_macro$", "", name)
        expected = expected_observe(width, ce, we, addr, wdata)
        bits = ["-"] * width
        pattern = re.compile(re.escape(wrapper) + r"\.observe\[(\d+)\]")
        for flop, seen in captured.items():
            match = pattern.match(flop)
            if match and int(match.group(1)) < width:
                bits[int(match.group(1))] = seen
        missing = bits.count("-")
        reasons = []
        if missing == width:
            reasons.append("no observe flops in the chains")
        elif missing:
            reasons.append(f"{missing} observe bits in no chain")
        if "x" in expected:
            reasons.append("X at the macro inputs")
        wrong = [i for i in range(width) if bits[i] != "-" and bits[i] != expected[i]]
        if wrong and "x" not in expected:
            reasons.append(f"bits {','.join(map(str, wrong[:8]))}{'...' if len(wrong) > 8 else ''} differ")
        result = "PASS" if not reasons else "FAIL " + "; ".join(reasons)
        failures += bool(reasons)
        print(f"{wrapper:<36}  {width:>5}  {word(expected, width):>19}  {word(bits, width):>16}  {result}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dumps", nargs="+", required=True)
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()
    try:
        failed = check(args)
    except (CheckError, OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"scan_capture: ERROR {error}")
        print("scan_capture: FAIL (check could not run)")
        return 2
    print("scan_capture: FAIL" if failed else "scan_capture: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
