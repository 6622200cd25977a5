#!/usr/bin/env python3
# ============================================================================
# scan_shift_check.py : scan chain lengths and contents from shift dumps
# ============================================================================

import argparse
import json
import re
import sys

CHAINS = 12
MIN_WINDOW = 64
MAX_TRACE = 100000
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


class CheckError(Exception):
    pass


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


# ============================================================================
# Netlist
# ============================================================================

def cell_ports(paths):
    outputs = {}
    verilog = ""
    for path in paths:
        with open(path) as text:
            verilog += text.read() + "\n"
    for module, body in re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", verilog, re.M | re.S):
        outputs[module] = set()
        for names in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            outputs[module].update(n.strip() for n in names.split(","))
    return outputs


def read_netlist(path):
    with open(path) as text:
        verilog = text.read()
    verilog = re.sub(r"/\*.*?\*/", "", verilog, flags=re.S)
    verilog = re.sub(r"//[^\n]*", "", verilog)
    verilog = re.sub(r"\(\*.*?\*\)", "", verilog, flags=re.S)

    instances = {}
    aliases = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for part in verilog.split(";"):
        part = part.strip()
        if part.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", part, re.S)
            if match:
                aliases[plain_name(match.group(1))] = plain_name(match.group(2))
            continue
        match = statement.match(part)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        pins = {pin: plain_name(net) for pin, net in connection.findall(body)}
        instances[plain_name(name)] = (master, pins)
    if not instances:
        raise CheckError(f"no instances parsed from {path}")
    return instances, aliases


def trace_chain(index, instances, aliases, outputs, drivers):
    """Walk from scan_out back to scan_in, returning cells in shift order."""
    net = f"scan_out[{index}]"
    cells = []
    inversions = 0
    for _ in range(MAX_TRACE):
        while net in aliases and net not in drivers:
            net = aliases[net]
        if net == f"scan_in[{index}]":
            cells.reverse()
            return cells, inversions
        if re.fullmatch(r"scan_in\[\d+\]", net):
            raise CheckError(f"chain {index} traces back to {net}")
        found = drivers.get(net, [])
        if len(found) != 1:
            raise CheckError(f"chain {index}: net {net} has {len(found)} drivers")
        name, pin = found[0]
        master, pins = instances[name]
        if master.startswith("SDF") and pin == "QN":
            cells.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif master.startswith("DLL") and pin == "Q":
            cells.append(name)
            net = pins.get("D", "")
        elif re.match(r"(BUF|HB)\w*_ASAP7", master):
            net = pins.get("A", "")
        elif master.startswith("INV"):
            inversions += 1
            net = pins.get("A", "")
        else:
            raise CheckError(f"chain {index}: {master} {name} (pin {pin}) on the scan path")
        if net == "":
            raise CheckError(f"chain {index}: {name} has its scan input open")
    raise CheckError(f"chain {index}: trace longer than {MAX_TRACE} cells")


# ============================================================================
# Shift dumps
# ============================================================================

def read_dump(path):
    header = {}
    rows = []
    finished = False
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("idcode", "ir_capture", "scan_mode", "tap", "shift"):
                header[fields[0]] = fields[1]
            elif fields[0] == "end":
                finished = True
            elif len(fields) == 2 and len(fields[1]) == CHAINS:
                rows.append((int(fields[0], 16), fields[1]))
            else:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not finished:
        raise CheckError(f"{path}: no end line, the simulation stopped early")
    if header.get("tap") != "ok":
        raise CheckError(f"{path}: TAP check failed (IDCODE {header.get('idcode')}, "
                         f"IR capture {header.get('ir_capture')}, SCAN_MODE read back {header.get('scan_mode')})")
    if int(header.get("shift", -1)) != len(rows):
        raise CheckError(f"{path}: {len(rows)} shift cycles recorded, {header.get('shift')} expected")
    return rows


def measure(rows, index):
    """Fit seen[k] = given[k - length] ^ flip over cycles length..end."""
    cycles = len(rows)
    given = 0
    seen = 0
    unknown = 0
    text = []
    for k, (value, bits) in enumerate(rows):
        given |= ((value >> index) & 1) << k
        bit = bits[CHAINS - 1 - index]
        text.append(bit)
        if bit == "1":
            seen |= 1 << k
        elif bit != "0":
            unknown |= 1 << k
    everything = (1 << cycles) - 1
    exact = []
    best = (cycles + 1, None, None)
    for length in range(0, cycles - MIN_WINDOW + 1):
        window = everything ^ ((1 << length) - 1)
        for inverted in (False, True):
            expected = given << length
            if (length & 1) ^ inverted:
                expected ^= everything
            wrong = bin(((seen ^ expected) | unknown) & window).count("1")
            if wrong == 0:
                exact.append((length, inverted))
            if wrong < best[0]:
                best = (wrong, length, inverted)
    return exact, best, text


# ============================================================================
# Check
# ============================================================================

def check(args):
    with open(args.chains) as text:
        plan = json.load(text)
    chains = plan.get("chains")
    if not isinstance(chains, list) or sorted(c.get("index") for c in chains) != list(range(CHAINS)):
        raise CheckError(f"{args.chains}: expected chains with indices 0 to {CHAINS - 1}")
    chains = sorted(chains, key=lambda c: c["index"])

    problems = []

    # Plan consistency
    for chain in chains:
        cells = chain.get("cells", [])
        latches = [c for c in cells if c.startswith("scan_lockup_")]
        if chain.get("length") != len(cells) - len(latches) or chain.get("lockups") != len(latches):
            problems.append(f"plan chain {chain['index']}: length {chain.get('length')} and lockups "
                            f"{chain.get('lockups')} disagree with its {len(cells)} cells")
    if plan.get("flops") != sum(c.get("length", 0) for c in chains):
        problems.append(f"plan: flops {plan.get('flops')} is not the sum of the chain lengths")
    if plan.get("lockups") != sum(c.get("lockups", 0) for c in chains):
        problems.append(f"plan: lockups {plan.get('lockups')} is not the sum of the chain lockups")

    # Netlist structure
    outputs = cell_ports(args.models)
    instances, aliases = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            raise CheckError(f"no model ports for {master}")
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                drivers.setdefault(net, []).append((name, pin))
    scan_flops = sorted(n for n, (m, _) in instances.items() if m.startswith("SDF"))
    traced = {}
    for chain in chains:
        index = chain["index"]
        try:
            traced[index] = trace_chain(index, instances, aliases, outputs, drivers)
        except CheckError as error:
            traced[index] = None
            problems.append(f"trace: {error}")
        planned = [plain_name(c) for c in chain.get("cells", [])]
        if traced[index] is not None and traced[index][0] != planned:
            path = traced[index][0]
            first = next((k for k in range(min(len(path), len(planned))) if path[k] != planned[k]),
                         min(len(path), len(planned)))
            problems.append(f"trace: chain {index} differs from the plan at position {first} "
                            f"(netlist {path[first] if first < len(path) else 'end'}, "
                            f"plan {planned[first] if first < len(planned) else 'end'})")

    # Shift dumps
    dumps = {path: read_dump(path) for path in args.dumps}
    cycles = {len(rows) for rows in dumps.values()}
    if len(cycles) != 1:
        raise CheckError("the dumps hold different numbers of shift cycles")
    cycles = cycles.pop()

    print("scan_shift: traced = flops/lockups on the netlist path from scan_in to scan_out")
    print(f"{'chain':>5}  {'measured':>8}  {'plan':>5}  {'lockups':>7}  {'traced':>7}  result")
    measured_total = 0
    failures = 0
    for chain in chains:
        index = chain["index"]
        reasons = []
        lengths = set()
        windows = []
        for path, rows in dumps.items():
            simulator = path.split("/")[-1].split(".")[0]
            exact, best, seen = measure(rows, index)
            start = exact[0][0] if len(exact) == 1 else chain["length"]
            unknown = sum(1 for k in range(min(start, cycles), cycles) if seen[k] not in "01")
            windows.append(seen[start:])
            if unknown:
                reasons.append(f"{unknown} X/Z bits on scan_out in the compared window ({simulator})")
            if len(exact) > 1:
                reasons.append(f"{len(exact)} lengths fit the data")
            elif not exact and len(set(seen)) == 1:
                reasons.append(f"scan_out holds {seen[0]} for all {cycles} cycles")
            elif not exact:
                wrong, length, inverted = best
                reasons.append(f"no length from 0 to {cycles - MIN_WINDOW} fits the {simulator} data "
                               f"(best fit {length}, {wrong} of {cycles - length} bits wrong)")
            elif exact[0][1]:
                reasons.append(f"content inverted for length {exact[0][0]}")
            else:
                lengths.add(exact[0][0])
        if len(lengths) > 1:
            reasons.append(f"simulators measure different lengths {sorted(lengths)}")
        if len(dumps) > 1 and len({tuple(w) for w in windows}) > 1 and not reasons:
            reasons.append("simulators disagree on scan_out")
        length = lengths.pop() if len(lengths) == 1 else None
        if length is not None and length != chain["length"]:
            reasons.append(f"measured {length}, plan {chain['length']}")
        trace = traced.get(index)
        trace_text = "-"
        if trace is not None:
            trace_flops = sum(1 for c in trace[0] if instances[c][0].startswith("SDF"))
            trace_latches = len(trace[0]) - trace_flops
            trace_text = f"{trace_flops}/{trace_latches}"
            if length is not None and trace_flops != length:
                reasons.append(f"netlist path holds {trace_flops} flops")
            if trace[1] != trace_flops:
                reasons.append(f"netlist path holds {trace[1] - trace_flops} inverters")
        measured_total += length or 0
        reasons = list(dict.fromkeys(reasons))
        result = "pass" if not reasons else "FAIL " + "; ".join(reasons)
        failures += bool(reasons)
        print(f"{index:>5}  {length if length is not None else '-':>8}  {chain['length']:>5}  "
              f"{chain['lockups']:>7}  {trace_text:>7}  {result}")

    print(f"scan_shift: {cycles} shift cycles, {measured_total} flops measured, {plan.get('flops')} planned, "
          f"{len(scan_flops)} scan flops in the netlist")
    if measured_total != len(scan_flops):
        problems.append(f"the measured chains hold {measured_total} flops, the netlist {len(scan_flops)} scan flops")
    for problem in problems:
        print(f"scan_shift: FAIL {problem}")
    return failures + len(problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--dumps", nargs="+", required=True)
    args = parser.parse_args()
    try:
        failed = check(args)
    except (CheckError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"scan_shift: ERROR {error}")
        print("scan_shift: FAIL (check could not run)")
        return 2
    print("scan_shift: FAIL" if failed else "scan_shift: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
