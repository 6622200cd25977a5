#!/usr/bin/env python3
# ============================================================================
# svf_replay.py : SVF player for the gate-level ste netlist
# ============================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCAN_SIM = f"{ROOT}/flow/scan_sim"
MEMORY_MODELS = [f"{ROOT}/tb/fakeram7_256x32_model.v", f"{ROOT}/tb/fakeram_256x64_model.v"]

# The player's own view of the TAP (interface specification, section 7.1).
# The length of MBIST_STATUS follows the macros of the netlist.
IR_MBIST_RUN = 0x3
IR_MBIST_STATUS = 0x4

CLK_PERIOD_PS = 1205
TCK_PERIOD_PS = 40000

# Verilator spends its time in the C++ build, so the build is not optimized.
VERILATOR = ["verilator", "--binary", "--timing", "--threads", "1", "-j", "1", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")


def sdf_for_icarus(source, target):
    # Icarus takes the typical value of each triple, which OpenSTA leaves
    # empty, so the maximum is copied in. Timing checks are dropped, because
    # Icarus does not support them and warns once per flip-flop.
    depth = 0
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if depth:
                depth += line.count("(") - line.count(")")
                continue
            if line.lstrip().startswith("(TIMINGCHECK"):
                depth = line.count("(") - line.count(")")
                continue
            out.write(re.sub(r"\(([-\d.]+)::([-\d.]+)\)", r"(\2:\2:\2)", line))


def plain_names(netlist, sdf):
    # The Icarus SDF reader splits escaped names at their dots, so every
    # escaped name is made plain in copies of the netlist and the SDF.
    names = {}
    taken = set()

    def plain(name):
        if name not in names:
            candidate = "esc_" + re.sub(r"\W", "_", name)
            while candidate in taken:
                candidate += "_"
            names[name] = candidate
            taken.add(candidate)
        return names[name]

    with open(netlist) as text:
        verilog = re.sub(r"\\(\S+)", lambda match: plain(match.group(1)), text.read())
    with open(netlist, "w") as out:
        out.write(verilog)

    def sdf_path(match):
        if "\\" not in match.group(0):
            return match.group(0)
        parts = re.split(r"(?<!\\)\.", match.group(0))
        parts = [plain(re.sub(r"\\(.)", r"\1", part)) if "\\" in part else part for part in parts]
        return ".".join(parts)

    with open(sdf) as text:
        delays = text.read()
    with open(sdf, "w") as out:
        out.write(re.sub(r"(?:\w|\\.|\.)+", sdf_path, delays))
    return names


class ToolError(Exception):
    pass


class SvfError(Exception):
    pass


# ============================================================================
# SVF
# ============================================================================

def svf_statements(path):
    with open(path) as text:
        lines = []
        for number, line in enumerate(text, 1):
            line = re.split(r"!|//", line, maxsplit=1)[0]
            lines.append((number, line))
    statement = ""
    start = None
    for number, line in lines:
        for piece in re.split(r"(;)", line):
            if piece == ";":
                if statement.strip():
                    yield start, statement.strip()
                statement = ""
                start = None
            elif piece.strip():
                if start is None:
                    start = number
                statement += " " + piece
    if statement.strip():
        raise SvfError(f"line {start}: statement without ';'")


def scan_fields(line, tokens):
    # "SDR 22 TDI (000000) TDO (000FFE) MASK (3FFFFF)", hex in parentheses
    try:
        bits = int(tokens[1])
    except (IndexError, ValueError):
        raise SvfError(f"line {line}: bad length in {' '.join(tokens)}")
    rest = " ".join(tokens[2:])
    fields = {}
    for match in re.finditer(r"(\w+)\s*\(\s*([0-9A-Fa-f\s]*)\)", rest):
        name = match.group(1).upper()
        if name not in ("TDI", "TDO", "MASK", "SMASK"):
            raise SvfError(f"line {line}: unknown field {name}")
        fields[name] = int(re.sub(r"\s", "", match.group(2)) or "0", 16)
    if re.sub(r"(\w+)\s*\(\s*[0-9A-Fa-f\s]*\)", "", rest).strip():
        raise SvfError(f"line {line}: unparsed text in {' '.join(tokens)}")
    for name, value in fields.items():
        if value >> bits:
            raise SvfError(f"line {line}: {name} wider than {bits} bits")
    return bits, fields


def svf_to_steps(path):
    steps = []
    scans = []
    tck_period_ps = TCK_PERIOD_PS
    state = None
    trst = 1
    sticky = {"SIR": {}, "SDR": {}}
    end_state = {"ENDIR": "IDLE", "ENDDR": "IDLE"}

    def step(tms, tdi=0):
        steps.append((trst, tms, tdi))
        return len(steps) - 1

    def to_idle():
        nonlocal state
        if state == "RESET":
            step(0)
        elif state != "IDLE":
            raise SvfError("scan or RUNTEST before the TAP is in a known state")
        state = "IDLE"

    for line, statement in svf_statements(path):
        tokens = statement.split()
        keyword = tokens[0].upper()

        if keyword == "FREQUENCY":
            if len(tokens) != 3 or tokens[2].upper() != "HZ":
                raise SvfError(f"line {line}: FREQUENCY needs a value in HZ")
            tck_period_ps = round(1e12 / float(tokens[1]))

        elif keyword in ("HIR", "TIR", "HDR", "TDR"):
            if len(tokens) != 2 or tokens[1] != "0":
                raise SvfError(f"line {line}: only {keyword} 0 is supported")

        elif keyword in ("ENDIR", "ENDDR"):
            if len(tokens) != 2 or tokens[1].upper() != "IDLE":
                raise SvfError(f"line {line}: only {keyword} IDLE is supported")
            end_state[keyword] = "IDLE"

        elif keyword == "TRST":
            if len(tokens) != 2 or tokens[1].upper() not in ("ON", "OFF"):
                raise SvfError(f"line {line}: only TRST ON and TRST OFF are supported")
            trst = 0 if tokens[1].upper() == "ON" else 1
            if trst == 0:
                state = "RESET"

        elif keyword == "STATE":
            if len(tokens) != 2 or tokens[1].upper() not in ("RESET", "IDLE"):
                raise SvfError(f"line {line}: only STATE RESET and STATE IDLE are supported")
            if tokens[1].upper() == "RESET":
                for _ in range(5):
                    step(1)
                state = "RESET"
            else:
                to_idle()

        elif keyword == "RUNTEST":
            count = tokens[1:]
            if count and count[0].upper() == "IDLE":
                count = count[1:]
            if len(count) != 2 or count[1].upper() != "TCK" or not count[0].isdigit():
                raise SvfError(f"line {line}: only RUNTEST [IDLE] n TCK is supported")
            to_idle()
            for _ in range(int(count[0])):
                step(0)

        elif keyword in ("SIR", "SDR"):
            bits, fields = scan_fields(line, tokens)
            if "SMASK" in fields:
                raise SvfError(f"line {line}: SMASK is not supported")
            remembered = sticky[keyword]
            if remembered.get("bits") != bits:
                remembered.clear()
                remembered["bits"] = bits
            for name in ("TDI", "MASK"):
                if name in fields:
                    remembered[name] = fields[name]
            if "TDI" not in remembered:
                raise SvfError(f"line {line}: {keyword} without TDI")
            tdi = remembered["TDI"]
            mask = remembered.get("MASK", (1 << bits) - 1)
            to_idle()

            # Select-DR, [Select-IR,] Capture, then Shift
            entry = [1, 1, 0, 0] if keyword == "SIR" else [1, 0, 0]
            for tms in entry[:-1]:
                step(tms)
            capture = step(entry[-1])
            first = len(steps)
            for index in range(bits):
                step(1 if index == bits - 1 else 0, (tdi >> index) & 1)
            step(1)
            update = step(0)
            state = "IDLE"
            scans.append({"line": line, "kind": keyword, "bits": bits, "tdi": tdi,
                          "tdo": fields.get("TDO"), "mask": mask, "first": first,
                          "capture": capture, "update": update})

        else:
            raise SvfError(f"line {line}: unknown statement {keyword}")

    if not scans:
        raise SvfError("no scans in the SVF")
    return steps, scans, tck_period_ps


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    with open(path) as text:
        verilog = text.read()
    instances = {}
    drivers = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(verilog):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    if not instances:
        raise ToolError(f"no instances found in {path}")
    return instances, drivers


def sequential_sources(instances, drivers, name, pin, depth=16, stop=frozenset(), gates=None):
    # Registers and macros reached backwards from one pin through logic. The
    # gates in stop are not passed through; the gates passed are added to gates.
    found = set()
    seen = set()
    frontier = [instances[name][1].get(pin)]
    for _ in range(depth):
        following = []
        for net in frontier:
            driver = drivers.get(net)
            if net is None or driver is None or driver in seen or driver in stop:
                continue
            seen.add(driver)
            master, pins = instances[driver]
            if SEQUENTIAL.match(master):
                found.add(driver)
            else:
                if gates is not None:
                    gates.add(driver)
                following += [value for key, value in pins.items() if key not in OUTPUT_PINS]
        frontier = following
    return found


def register(instances, pattern):
    names = [name for name, (master, _) in instances.items()
             if re.fullmatch(pattern, name) and SEQUENTIAL.match(master)]
    if len(names) != 1:
        raise ToolError(f"expected one register matching {pattern}, found {len(names)}")
    return names[0]


def macro_bits(instances, drivers):
    # Status bit 2 + k is status_hold[k] (capture order of rtl/ste_tap.sv).
    # Each status_hold bit is traced back to the controller's pass or fail
    # register, and that register to one collar's fail flag. The TAP must
    # hold a pass and a fail bit for every macro of the netlist.
    memories = sorted(name for name, (master, _) in instances.items() if master.startswith("fakeram"))
    if not memories:
        raise ToolError("no fakeram macros in the netlist")
    holds = set()
    for name, (master, _) in instances.items():
        match = re.fullmatch(r"u_tap\.status_hold\[(\d+)\]\$.*", name)
        if match and SEQUENTIAL.match(master):
            holds.add(int(match.group(1)))
    if holds != set(range(2 * len(memories))):
        raise ToolError(f"the TAP holds {len(holds)} status bits for {len(memories)} macros, "
                        f"expected bits 0 to {2 * len(memories) - 1}")
    # Every status_hold bit is loaded only when all pass and fail bits are
    # complete, so each one's cone holds that qualifier over every bit. The
    # gates found in the cone of every status_hold bit are the shared
    # qualifier, and the trace of each bit's own data does not pass them.
    hold_names = [register(instances, re.escape(f"u_tap.status_hold[{hold}]") + r"\$.*")
                  for hold in range(2 * len(memories))]
    cones = []
    for hold_name in hold_names:
        cone = set()
        sequential_sources(instances, drivers, hold_name, "D", gates=cone)
        cones.append(cone)
    shared = frozenset(set.intersection(*cones))
    macros = {}
    for hold in range(2 * len(memories)):
        hold_name = hold_names[hold]
        controllers = [n for n in sequential_sources(instances, drivers, hold_name, "D", stop=shared)
                       if re.match(r"u_mbist\.(pass|fail)\[\d+\]", n)]
        if len(controllers) != 1:
            raise ToolError(f"{hold_name} reaches {len(controllers)} controller pass or fail registers")
        kind, index = re.match(r"u_mbist\.(pass|fail)\[(\d+)\]", controllers[0]).groups()
        collars = [n for n in sequential_sources(instances, drivers, controllers[0], "D")
                   if re.match(r"u_engine\..*\.u_collar\.fail\$", n)]
        if len(collars) != 1:
            raise ToolError(f"{controllers[0]} reaches {len(collars)} collar fail flags")
        scope = collars[0].split(".u_collar.")[0]
        macro = f"{scope}.u_sram.u_macro"
        if macro not in instances or not instances[macro][0].startswith("fakeram"):
            raise ToolError(f"no macro {macro} beside {collars[0]}")
        entry = macros.setdefault(macro, {"index": int(index)})
        if entry["index"] != int(index):
            raise ToolError(f"{macro} is controller bit {entry['index']} and {index}")
        entry[kind] = 2 + hold
    for macro, entry in macros.items():
        if "pass" not in entry or "fail" not in entry:
            raise ToolError(f"{macro} lacks a pass or fail status bit")
    untraced = sorted(set(memories) - set(macros))
    if untraced:
        raise ToolError(f"{len(macros)} of {len(memories)} macros traced, none to {', '.join(untraced)}")
    return macros


def status_bits(macros):
    return 2 + 2 * len(macros)


# ============================================================================
# Runs
# ============================================================================

def run(step, command, log, timeout, cpu, env=None, expect=None):
    command = ["taskset", "-c", str(cpu)] + command
    start = time.time()
    try:
        with open(log, "w") as out:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise ToolError(f"{step} timed out after {timeout} s (log {log})")
    except OSError as error:
        raise ToolError(f"{step} could not start: {error}")
    with open(log) as out:
        text = out.read()
    if status != 0 or (expect is not None and expect not in text):
        tail = "\n".join(text.splitlines()[-15:])
        raise ToolError(f"{step} failed with exit {status} (log {log}):\n{tail}")
    print(f"svf_replay: {step} done in {time.time() - start:.0f} s", flush=True)
    return text


def read_result(path, step_count):
    tdo = [None] * step_count
    cycles = [None] * step_count
    done = []
    finished = False
    with open(path) as text:
        for line in text:
            fields = line.split()
            if fields[0] == "step":
                index = int(fields[1])
                tdo[index] = fields[2]
                cycles[index] = int(fields[3])
            elif fields[0] == "done":
                done.append(int(fields[1]))
            elif fields[0] == "end":
                finished = int(fields[1]) == step_count
    if not finished or None in cycles:
        raise ToolError(f"{path} does not cover all {step_count} steps")
    return tdo, cycles, done


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--svf", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db")
    source.add_argument("--netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cpu", default="14")
    parser.add_argument("--limit", type=int, default=20000)
    parser.add_argument("--fault", action="append", default=[],
                        help="macro instance with data bit 5 stuck at 1 (repeatable)")
    parser.add_argument("--sdf", help="delays for an Icarus run with the kit's cell models")
    args = parser.parse_args()
    started = time.time()

    # ========================================================================
    # Vectors, netlist and simulation
    # ========================================================================
    try:
        try:
            steps, scans, tck_period_ps = svf_to_steps(args.svf)
        except SvfError as error:
            raise ToolError(f"{args.svf}: {error}")
        except OSError as error:
            raise ToolError(str(error))
        for path in [args.db or args.netlist] + MEMORY_MODELS + ([args.sdf] if args.sdf else []):
            if not os.path.isfile(path):
                raise ToolError(f"missing file {path}")
        simulators = ["iverilog", "vvp"] if args.sdf else ["verilator"]
        for tool in simulators + ["yosys", "taskset"] + (["openroad"] if args.db else []):
            if shutil.which(tool) is None:
                raise ToolError(f"missing tool {tool}")

        work = os.path.abspath(args.work)
        logs = f"{work}/logs"
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(logs)
        print(f"svf_replay: {len(scans)} scans, {len(steps)} tck cycles at {tck_period_ps} ps from {args.svf}")

        # Netlist
        netlist = f"{work}/netlist.v"
        if args.db:
            env = dict(os.environ, SCAN_DB=os.path.abspath(args.db), SCAN_NETLIST=netlist)
            run("netlist", ["openroad", "-no_splash", "-threads", "1", "-exit", f"{SCAN_SIM}/scan_netlist.tcl"],
                f"{logs}/netlist.log", 600, args.cpu, env)
        else:
            shutil.copyfile(args.netlist, netlist)

        # Status bits and probe
        instances, drivers = read_netlist(netlist)
        macros = macro_bits(instances, drivers)
        for fault in args.fault:
            if fault not in macros:
                raise ToolError(f"--fault {fault} is not one of the macros: {' '.join(sorted(macros))}")
        print(f"svf_replay: {len(macros)} macros traced, MBIST_STATUS {status_bits(macros)} bits")
        done_register = register(instances, re.escape("u_mbist.done") + r"\$.*")
        done_qn = instances[done_register][1].get("QN")
        if not done_qn or done_qn.startswith("\\"):
            raise ToolError(f"{done_register} has no plain QN net to probe")
        with open(f"{work}/svf_probe.svh", "w") as probe:
            probe.write(f"`define MBIST_DONE_QN u_ste.{done_qn}\n")

        # Cell models
        cells = f"{work}/cells.v"
        if args.sdf:
            run("cell models", [sys.executable, f"{HERE}/sdf_cells.py", "--netlist", netlist, "--output", cells],
                f"{logs}/cells.log", 300, args.cpu)
            sdf = f"{work}/delays.sdf"
            sdf_for_icarus(args.sdf, sdf)
        else:
            run("cell models", [sys.executable, f"{SCAN_SIM}/scan_cells.py", "--netlist", netlist, "--output",
                                cells, "--memory-models"] + MEMORY_MODELS, f"{logs}/cells.log", 300, args.cpu)

        # Vectors
        vectors = f"{work}/vectors.txt"
        with open(vectors, "w") as out:
            for trst, tms, tdi in steps:
                out.write(f"{trst} {tms} {tdi}\n")

        # Build and run
        design = [f"{HERE}/svf_replay_tb.sv", netlist, cells] + MEMORY_MODELS
        result = f"{work}/result.txt"
        plusargs = [f"+vectors={vectors}", f"+result={result}", f"+tck_half={tck_period_ps // 2}"]
        if args.fault:
            plusargs.append("+macro_fault=" + ",".join(args.fault))
        if args.sdf:
            run("build (Icarus)", ["iverilog", "-g2012", "-gspecify", "-ginterconnect", f"-I{work}",
                                   f'-DSDF_FILE="{sdf}"', "-s", "svf_replay_tb", "-o", f"{work}/replay.vvp"]
                + design, f"{logs}/build.log", 1800, args.cpu)
            log = run("run (Icarus)", ["vvp", "-n", f"{work}/replay.vvp"] + plusargs,
                      f"{logs}/run.log", 4 * 3600, args.cpu, expect="steps replayed")
        else:
            run("build (Verilator)", VERILATOR + ["--top-module", "svf_replay_tb", f"-I{work}", "-Mdir",
                                                  f"{work}/verilator"] + design,
                f"{logs}/build.log", 1800, args.cpu)
            log = run("run (Verilator)", [f"{work}/verilator/Vsvf_replay_tb"] + plusargs,
                      f"{logs}/run.log", 3600, args.cpu, expect="steps replayed")
        planted = len(re.findall(r"stuck at 1", log))
        if planted != len(args.fault):
            raise ToolError(f"{planted} macro faults planted, {len(args.fault)} asked for (log {logs}/run.log)")
        tdo, cycles, done = read_result(result, len(steps))

    except (ToolError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"svf_replay: ERROR {error}")
        print("svf_replay: FAIL (check could not run)")
        return 2

    # ========================================================================
    # Compare
    # ========================================================================
    failures = 0
    instruction = None
    status = None
    start = None
    capture = None
    for scan in scans:
        read = 0
        for index in range(scan["bits"]):
            bit = tdo[scan["first"] + index]
            if bit == "1":
                read |= 1 << index
            elif bit != "0" and scan["tdo"] is not None and (scan["mask"] >> index) & 1:
                read = None
                break
        width = (scan["bits"] + 3) // 4
        if scan["tdo"] is not None:
            if read is None or (read ^ scan["tdo"]) & scan["mask"]:
                failures += 1
                shown = "X" if read is None else f"{read:0{width}X}"
                print(f"svf_replay: line {scan['line']} {scan['kind']} {scan['bits']}: read {shown}, "
                      f"expected {scan['tdo']:0{width}X} under mask {scan['mask']:0{width}X}  MISMATCH")
        if scan["kind"] == "SIR":
            instruction = scan["tdi"] if scan["bits"] == 4 else None
        elif instruction == IR_MBIST_RUN and scan["bits"] == 2 and scan["tdi"] & 1:
            start = cycles[scan["update"]]
        elif instruction == IR_MBIST_STATUS and scan["bits"] == status_bits(macros):
            status = read
            capture = cycles[scan["capture"]]
        elif instruction == IR_MBIST_STATUS:
            failures += 1
            print(f"svf_replay: line {scan['line']} SDR {scan['bits']}: MBIST_STATUS holds "
                  f"{status_bits(macros)} bits in the netlist  MISMATCH")

    # ========================================================================
    # Status
    # ========================================================================
    print(f"svf_replay: {len(scans)} scans compared, {failures} mismatches")
    if status is None:
        print("svf_replay: no MBIST_STATUS scan with a readable value in the SVF")
        print("svf_replay: FAIL")
        return 1
    busy = status & 1
    finished = (status >> 1) & 1
    print(f"svf_replay: MBIST_STATUS 0x{status:06X}, busy {busy}, done {finished}")
    print(f"  {'Macro':<44} {'Pass bit':>8} {'Fail bit':>8}  Result")
    failing = []
    for macro, entry in sorted(macros.items(), key=lambda item: item[1]["index"]):
        passed = (status >> entry["pass"]) & 1
        failed = (status >> entry["fail"]) & 1
        verdict = "PASS" if passed and not failed and finished else "FAIL"
        if verdict == "FAIL":
            failing.append(macro)
        print(f"  {macro:<44} {entry['pass']:>8} {entry['fail']:>8}  {verdict}")
    macro_fails = len(failing)
    print(f"svf_replay: failing macros ({macro_fails} of {len(macros)}): {', '.join(failing) or 'none'}")

    later = [cycle for cycle in done if start is not None and cycle >= start]
    if start is None:
        print("svf_replay: no MBIST_RUN scan raised the request, so no run time")
        cycles_taken = None
    elif not later:
        print(f"svf_replay: done never set after the start at clk cycle {start}")
        cycles_taken = None
    else:
        cycles_taken = later[0] - start
        print(f"svf_replay: {cycles_taken} clk cycles from Update-DR of MBIST_RUN to done, "
              f"{capture - start} to Capture-DR of the status read (limit {args.limit})")
    print(f"svf_replay: run time {time.time() - started:.0f} s")

    if failures == 0 and macro_fails == 0 and finished and not busy and cycles_taken is not None \
            and cycles_taken <= args.limit:
        print("svf_replay: PASS")
        return 0
    print("svf_replay: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
