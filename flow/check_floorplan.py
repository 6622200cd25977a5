#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed or routed ste against floorplan and scan targets
# ============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # plain python3 has no odb, so run again inside OpenROAD's interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

HALO                 = 2.0
TOLERANCE            = 0.05
SCAN_CHAINS          = 12
CHAIN_SPREAD         = 0.01
SLVT_SHARE           = 0.25
ROUTABLE_UTILIZATION = 0.70
FAILURES = []
WARNINGS = []


def check(condition, message):
    if not condition:
        FAILURES.append(message)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return tuple(um(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def config_value(config, name):
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?export\s+" + name + r"\s*\??=\s*(.*)$", line)
        if match:
            return match.group(1).split("#")[0].strip()
    return None


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
def check_outline(block, work):
    die = box(block, block.getDieArea())
    check(die[0] == 0 and die[1] == 0 and abs(die[2] - floorplan.DIE_WIDTH) < 0.001
          and abs(die[3] - floorplan.DIE_HEIGHT) < 0.001,
          f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is not the frozen "
          f"{floorplan.DIE_WIDTH} x {floorplan.DIE_HEIGHT} um")
    core = box(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]

    cell_area, scan_area, _ = floorplan.synthesized_area(work)
    macro_area = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
                     for inst in block.getInsts() if inst.getMaster().isBlock())
    starting = (cell_area + scan_area + macro_area) / (width * height)
    print(f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {width:.3f} x {height:.3f} um, "
          f"synthesized utilization {starting:.3f} with scan")
    check(starting <= ROUTABLE_UTILIZATION,
          f"synthesized cells with scan and macros fill {starting:.3f} of the core, above "
          f"the routable ceiling {ROUTABLE_UTILIZATION:.2f}")
    return core, die


def check_utilization(block, core, stage):
    """Cells and macros over the core at this stage, fill left out."""
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        kind = master.getType()
        if master.isBlock():
            areas["macros"] += area
        elif kind == "CORE_SPACER":
            # the kit's fill list holds its DECAP cells, so decaps count as fill
            areas["fill"] += area
        elif kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            areas["taps"] += area
        else:
            areas["cells"] += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    print(f"utilization at {stage}: cells {areas['cells']:.0f} um2 + taps {areas['taps']:.0f} um2 "
          f"+ macros {areas['macros']:.0f} um2 over core {core_area:.0f} um2 = {used:.3f} "
          f"(fill and decap {areas['fill']:.0f} um2 not counted)")

    # The tree, repair and hold buffers grow the design from its start.
    # Above 70% the rows keep too few free sites for detailed placement and
    # pin access, so the outline would have to grow.
    check(used <= ROUTABLE_UTILIZATION,
          f"utilization {used:.3f} at {stage} is above the routable ceiling {ROUTABLE_UTILIZATION:.2f}")


# ----------------------------------------------------------------------------
# Macros, channels and keep-outs
# ----------------------------------------------------------------------------
def macro_slots(block):
    slots = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName().replace("\\", "")
        match = re.search(r"\.u_(buy_table|sell_table|order_store)\[(\d+)\]\.", name)
        check(match is not None, f"macro {name} belongs to no known group")
        if match:
            slots.setdefault(match.group(1), []).append(
                (int(match.group(2)), box(block, inst.getBBox()), inst.getOrient()))
    for group in slots:
        slots[group].sort()
    return slots


def check_macros(block, core, slots):
    store = slots.get("order_store", [])
    buy = slots.get("buy_table", [])
    sell = slots.get("sell_table", [])
    check(len(store) == 4 and 3 <= len(buy) <= 5 and len(buy) == len(sell),
          f"{len(buy)} buy, {len(sell)} sell and {len(store)} order-store macros do not match the plan")

    # order store column at the east edge, centred, R0
    for bank, b, orient in store:
        check(orient == "R0", f"order store {bank} is {orient}, not R0")
        check(abs(b[2] - core[2]) < TOLERANCE, f"order store {bank} is not at the east edge")
    if store:
        low = min(b[1] for _, b, _ in store)
        high = max(b[3] for _, b, _ in store)
        check(abs((low - core[1]) - (core[3] - high)) < 1.0, "order store column is not centred")
        check(high - low - sum(b[3] - b[1] for _, b, _ in store) < 2 * HALO,
              "order store macros do not form one column")

    # level tables along the north and south edges in facing pairs
    for rows, edge, orients in ((buy, 3, ("MY", "R0")), (sell, 1, ("R180", "MX"))):
        for index, (bank, b, orient) in enumerate(sorted(rows, key=lambda s: s[1][0])):
            check(abs(b[edge] - core[edge]) < TOLERANCE, f"level table {bank} is off its edge")
            check(orient == orients[index % 2], f"level table {bank} is {orient}, not {orients[index % 2]}")
            if store:
                check(b[2] <= min(s[1][0] for s in store), f"level table {bank} is not west of the column")
    check(sorted(b[0] for _, b, _ in buy) == sorted(b[0] for _, b, _ in sell),
          "sell row does not mirror the buy row")

    # every pin edge faces a channel, a pair's shared one included
    macros = [(group, bank, b, orient) for group, rows in slots.items() for bank, b, orient in rows]
    for group, bank, b, orient in macros:
        beside = [o for _, _, o, _ in macros if o is not b and min(b[3], o[3]) - max(b[1], o[1]) > 0]
        if orient in ("R0", "MX"):
            gap = b[0] - max([o[2] for o in beside if o[2] <= b[0] + TOLERANCE] + [core[0]])
        else:
            gap = min([o[0] for o in beside if o[0] >= b[2] - TOLERANCE] + [core[2]]) - b[2]
        check(gap >= floorplan.CHANNEL - TOLERANCE,
              f"the pins of {group} {bank} face {gap:.2f} um, less than a channel")


def blocked(block, region):
    for blockage in block.getBlockages():
        b = box(block, blockage.getBBox())
        if b[0] <= region[0] + TOLERANCE and b[1] <= region[1] + TOLERANCE \
                and b[2] >= region[2] - TOLERANCE and b[3] >= region[3] - TOLERANCE:
            return True
    return False


def check_channels(block, core, slots):
    """Every gap beside a macro is at least a channel wide or fully blocked."""
    boxes = [b for group in slots.values() for _, b, _ in group]
    edges = [(core[0], core[1], core[0], core[3]), (core[2], core[1], core[2], core[3]),
             (core[0], core[1], core[2], core[1]), (core[0], core[3], core[2], core[3])]
    for a in boxes:
        for b in boxes + edges:
            if a is b:
                continue
            for axis in (0, 1):
                other = 1 - axis
                overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                gap = b[axis] - a[axis + 2]
                if overlap <= 0 or gap < -TOLERANCE:
                    continue
                if gap <= 2 * HALO or gap >= floorplan.CHANNEL - TOLERANCE:
                    continue
                region = [0, 0, 0, 0]
                region[axis], region[axis + 2] = a[axis + 2], b[axis]
                region[other], region[other + 2] = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                check(blocked(block, region), f"open gap of {gap:.2f} um beside the macro at {a[:2]}")

    # keep-out around every macro: no placement row reaches into it
    for row in block.getRows():
        r = box(block, row.getBBox())
        for b in boxes:
            if r[0] < b[2] + HALO - TOLERANCE and b[0] - HALO + TOLERANCE < r[2] \
                    and r[1] < b[3] + HALO - TOLERANCE and b[1] - HALO + TOLERANCE < r[3]:
                FAILURES.append(f"row {row.getName()} reaches into the keep-out of the macro at {b[:2]}")
                break


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def check_pins(block, die, config):
    top_layer = config_value(config, "MAX_ROUTING_LAYER")
    check(top_layer == "M7", f"signals route up to {top_layer}, not M7")
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [box(block, pin.getBBox()) for pin in bterm.getBPins()]
        layers = {b.getTechLayer().getName() for pin in bterm.getBPins() for b in pin.getBoxes()}
        check(shapes, f"pin {bterm.getName()} is not placed")
        check(all(int(layer[1:]) <= 7 for layer in layers), f"pin {bterm.getName()} is above M7")
        if shapes:
            pins[bterm.getName()] = shapes[0]

    west = [name for name in floorplan.WEST_NORTH + floorplan.WEST_SOUTH if name in pins]
    check(len(west) == len(floorplan.WEST_NORTH + floorplan.WEST_SOUTH), "west-edge ports are missing")
    middle = (die[1] + die[3]) / 2
    for name in west:
        b = pins[name]
        check(abs(b[0] - die[0]) < TOLERANCE, f"pin {name} is not on the west edge")
        north = name in floorplan.WEST_NORTH
        check((b[1] > middle) == north, f"pin {name} is in the wrong half of the west edge")
    order = sorted(west, key=lambda name: -pins[name][1])
    check(order == west, "west-edge pins are out of the frozen order")

    south = floorplan.SOUTH_WEST + floorplan.SOUTH_CENTRE + floorplan.SOUTH_EAST
    for name in south:
        check(name in pins and abs(pins[name][1] - die[1]) < TOLERANCE, f"pin {name} is not on the south edge")
    for name in floorplan.SOUTH_CENTRE:
        if name in pins:
            centre = (pins[name][0] + pins[name][2]) / 2
            check(abs(centre - (die[0] + die[2]) / 2) < 0.1 * (die[2] - die[0]),
                  f"pin {name} is not at the centre of the south edge")
    check(set(pins) == set(west + south), "ports exist that the plan gives no edge")


# ----------------------------------------------------------------------------
# Supply layers and scan
# ----------------------------------------------------------------------------
def check_supplies(block):
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        check(net is not None and net.isSpecial(), f"supply net {name} is missing")
        if net is None:
            continue
        layers = set()
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
        check({"M8", "M9"} <= layers, f"{name} has no M8 and M9 mesh")
        check(all(int(layer[1:]) <= 9 for layer in layers), f"{name} has wires above M9")


def driven_by_port(iterm, port):
    """The pin follows the port through buffers and pairs of inverters."""
    net = iterm.getNet()
    inversions = 0
    for _ in range(32):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return inversions % 2 == 0
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        step = repeater(drivers[0].getInst()) if len(drivers) == 1 else None
        if step is None:
            return False
        inversions += step
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_scan(block):
    plain = []
    loose = []
    scanned = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        # TAP flops and spare flops stay plain and off the chains
        if inst.getName().startswith(("u_tap.", "spare_")):
            continue
        if re.match(r"DFF[HL]QN", master):
            plain.append(inst.getName())
        elif re.match(r"SDF[HL]x", master):
            scanned += 1
            if not driven_by_port(inst.findITerm("SE"), "scan_en"):
                loose.append(inst.getName())
    print(f"scan flops {scanned}, plain flops outside the TAP {len(plain)}")
    check(not plain, f"{len(plain)} flops outside the TAP have no scan mux, e.g. {plain[:3]}")
    check(not loose, f"{len(loose)} scan enables do not come from scan_en, e.g. {loose[:3]}")
    ports = {b.getName() for b in block.getBTerms()}
    check(all(f"scan_in[{i}]" in ports and f"scan_out[{i}]" in ports for i in range(12)),
          "the twelve scan chain ports are missing")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# clock roots, by the cell that drives them
CLOCK_SOURCES = {"u_pclk_mux.u_mux": "pclk_tree", "u_mbist_gate.u_icg": "mbist_clk"}
SYNC_STAGE = re.compile(r"^(.*)\.(meta|q)(\[\d+\])?(\$.*)?$")


def clean(name):
    return name.replace("\\", "")


def repeater(inst):
    """Inversions through a buffer or inverter, None for any other cell."""
    master = inst.getMaster().getName()
    if master.startswith(("INV", "CKINVDC")):
        return 1
    if master.startswith(("BUF", "HB")):
        return 0
    return None


def scan_flop(inst):
    return re.match(r"SDF[HL]x\d", inst.getMaster().getName()) is not None


def lockup(inst):
    return re.match(r"DLLx\d", inst.getMaster().getName()) is not None


def clock_domain(iterm, cache):
    """Clock root of a CLK pin and the inversions on the way, traced through the tree."""
    start = iterm.getNet()
    if start is None:
        return "unconnected", 0
    if start.getId() in cache:
        return cache[start.getId()]
    net = start
    inversions = 0
    root = None
    for _ in range(64):
        if any(bterm.getName() == "clk" for bterm in net.getBTerms()):
            root = "clk"
            break
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            root = f"net {clean(net.getName())} with {len(drivers)} drivers"
            break
        inst = drivers[0].getInst()
        name = clean(inst.getName())
        if name in CLOCK_SOURCES:
            root = CLOCK_SOURCES[name]
            break
        step = repeater(inst)
        if step is None:
            root = f"{inst.getMaster().getName()} {name}"
            break
        inversions += step
        net = inst.findITerm("A").getNet()
        if net is None:
            root = f"open input of {name}"
            break
    cache[start.getId()] = (root or "a tree deeper than 64 cells", inversions)
    return cache[start.getId()]


def scan_sinks(net):
    """Scan inputs, lockup inputs and scan-out ports that a net reaches through repeaters."""
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                sinks.append((bterm, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if (scan_flop(inst) and pin == "SI") or (lockup(inst) and pin == "D"):
                sinks.append((iterm, inversions))
                continue
            step = repeater(inst)
            if step is not None and pin == "A":
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    stack.append((out, inversions + step))
    return sinks


def trace_chain(block, index, domains):
    """Walk one chain from its scan-in port, element by element, to a scan-out port."""
    chain = {"index": index, "cells": [], "links": [], "inverters": 0, "end": None}
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    last = f"scan_in[{index}]"
    on_chain = set()
    while True:
        if net is None:
            FAILURES.append(f"scan chain {index} breaks after {last}, whose output is open")
            return chain
        sinks = scan_sinks(net)
        if not sinks:
            FAILURES.append(f"scan chain {index} breaks after {last}: net {clean(net.getName())} "
                            f"reaches no scan input, lockup or scan_out")
            return chain
        if len(sinks) > 1:
            names = [clean(s.getName() if isinstance(s, odb.dbBTerm) else s.getInst().getName())
                     for s, _ in sinks]
            FAILURES.append(f"scan chain {index} forks after {last} into {names[:4]}")
            return chain
        sink, inversions = sinks[0]
        chain["inverters"] += inversions
        chain["links"].append(sink)
        if isinstance(sink, odb.dbBTerm):
            chain["end"] = sink.getName()
            check(sink.getName() == f"scan_out[{index}]",
                  f"scan chain {index} from scan_in[{index}] ends at {sink.getName()}")
            return chain
        inst = sink.getInst()
        name = clean(inst.getName())
        if name in on_chain:
            FAILURES.append(f"scan chain {index} loops back to {name}")
            return chain
        on_chain.add(name)
        kind = "flop" if scan_flop(inst) else "lockup"
        domain, clock_inversions = clock_domain(inst.findITerm("CLK"), domains)
        chain["cells"].append({"name": name, "inst": inst, "kind": kind,
                               "domain": domain, "clock_inversions": clock_inversions})
        last = name
        net = inst.findITerm("QN" if kind == "flop" else "Q").getNet()


def check_crossings(chain):
    """A lockup from the earlier flop's clock between flops on different clock roots."""
    flops = [k for k, cell in enumerate(chain["cells"]) if cell["kind"] == "flop"]
    cells = chain["cells"]
    for cell in cells:
        if cell["domain"] not in ("clk", "pclk_tree", "mbist_clk"):
            FAILURES.append(f"{cell['name']} on scan chain {chain['index']} is clocked from {cell['domain']}, "
                            f"no known clock root")
    for before, after in zip(flops, flops[1:]):
        first, second = cells[before], cells[after]
        latches = cells[before + 1:after]
        if first["domain"] != second["domain"]:
            check(latches, f"no lockup latch between {first['name']} ({first['domain']}) and "
                           f"{second['name']} ({second['domain']}) on scan chain {chain['index']}")
        elif latches:
            WARNINGS.append(f"lockup {latches[0]['name']} sits between two {first['domain']} flops "
                            f"on scan chain {chain['index']}")
        for latch in latches:
            check(latch["domain"] == first["domain"],
                  f"lockup latch {latch['name']} is clocked from {latch['domain']}, not from the "
                  f"{first['domain']} of {first['name']} before it")
            check(latch["clock_inversions"] % 2 == first["clock_inversions"] % 2,
                  f"lockup latch {latch['name']} sees {first['domain']} inverted against {first['name']}")
        check(len(latches) <= 1, f"{len(latches)} lockup latches in a row after {first['name']}")
    for k, cell in enumerate(cells):
        if cell["kind"] == "lockup" and (not flops or k < flops[0] or k > flops[-1]):
            WARNINGS.append(f"lockup {cell['name']} at an end of scan chain {chain['index']} bridges no flops")


def check_chain_ends(chain, syncs):
    flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
    if not flops or chain["end"] is None:
        return
    last = flops[-1]["name"]
    match = SYNC_STAGE.match(last)
    if match and match.group(1) in syncs:
        if match.group(2) == "meta":
            FAILURES.append(f"scan chain {chain['index']} ends on the synchronizer first stage {last}")
        else:
            WARNINGS.append(f"scan chain {chain['index']} ends on the synchronizer stage {last}")


def compare_plan(chains, path):
    try:
        plan = json.loads(Path(path).read_text())
        planned = {entry["index"]: entry for entry in plan["chains"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        FAILURES.append(f"the chain plan {path} cannot be read: {error}")
        return
    check(sorted(planned) == list(range(SCAN_CHAINS)), f"the chain plan holds chains {sorted(planned)}")
    for chain in chains:
        entry = planned.get(chain["index"])
        if entry is None:
            continue
        traced = [cell["name"] for cell in chain["cells"]]
        cells = [clean(name) for name in entry.get("cells", [])]
        if traced != cells:
            position = next((k for k, (a, b) in enumerate(zip(traced, cells)) if a != b),
                            min(len(traced), len(cells)))
            found = traced[position] if position < len(traced) else "the end"
            wanted = cells[position] if position < len(cells) else "the end"
            FAILURES.append(f"scan chain {chain['index']} differs from the plan at element {position}: "
                            f"{found} where the plan has {wanted}")
        flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        check(entry.get("length") == flops,
              f"scan chain {chain['index']} holds {flops} flops, the plan {entry.get('length')}")
        lockups = len(chain["cells"]) - flops
        check(entry.get("lockups") == lockups,
              f"scan chain {chain['index']} holds {lockups} lockups, the plan {entry.get('lockups')}")
        check(entry.get("scan_in") == f"scan_in[{chain['index']}]" and entry.get("scan_out") == chain["end"],
              f"scan chain {chain['index']} runs to {chain['end']}, the plan from {entry.get('scan_in')} "
              f"to {entry.get('scan_out')}")


def check_chains(block, plan):
    domains = {}
    chains = [trace_chain(block, index, domains) for index in range(SCAN_CHAINS)]

    # every scan flop outside the TAP and every lockup on exactly one chain
    seen = {}
    for chain in chains:
        for cell in chain["cells"]:
            seen[cell["name"]] = seen.get(cell["name"], 0) + 1
    loose = []
    stray = []
    syncs = set()
    for inst in block.getInsts():
        name = clean(inst.getName())
        if scan_flop(inst) and not name.startswith("u_tap."):
            if seen.get(name, 0) != 1:
                loose.append(name)
            match = SYNC_STAGE.match(name)
            if match and match.group(2) == "meta":
                syncs.add(match.group(1))
        elif lockup(inst) and seen.get(name, 0) != 1:
            stray.append(name)
    check(not loose, f"{len(loose)} scan flops are on no chain or on more than one, e.g. {loose[:3]}")
    check(not stray, f"{len(stray)} lockup latches are on no chain, e.g. {stray[:3]}")
    tap = [name for name in seen if name.startswith("u_tap.")]
    check(not tap, f"{len(tap)} TAP flops are on a scan chain, e.g. {tap[:3]}")

    for chain in chains:
        check_crossings(chain)
        check_chain_ends(chain, syncs)

    # Lockups add no shift cycle, so a chain's length is its flop count. Every
    # SDF stage drives QN, so scan_out carries scan_in inverted when the flops
    # and the inverters on the links add up to an odd count.
    print(f"{'chain':<6} {'scan_in':<12} {'scan_out':<13} {'flops':>6} {'lockups':>8} {'inverters':>10} "
          f"{'scan_out':>9}  clock roots")
    lengths = []
    for chain in chains:
        flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        lockups = len(chain["cells"]) - flops
        roots = []
        for cell in chain["cells"]:
            if cell["kind"] == "flop" and (not roots or roots[-1] != cell["domain"]):
                roots.append(cell["domain"])
        lengths.append(flops)
        polarity = "inverted" if (flops + chain["inverters"]) % 2 else "true"
        print(f"{chain['index']:<6} {'scan_in[' + str(chain['index']) + ']':<12} {chain['end'] or 'broken':<13} "
              f"{flops:>6} {lockups:>8} {chain['inverters']:>10} {polarity:>9}  {' > '.join(roots)}")
    total_lockups = sum(len(c["cells"]) for c in chains) - sum(lengths)
    print(f"{'total':<33} {sum(lengths):>6} {total_lockups:>8}")
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    print(f"chain length spread (longest - shortest) / longest = ({max(lengths)} - {min(lengths)}) / "
          f"{max(lengths)} = {spread:.4f}")
    check(spread <= CHAIN_SPREAD, f"scan chain lengths spread {spread:.4f}, more than {CHAIN_SPREAD}")

    if plan:
        compare_plan(chains, plan)
    return chains


# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
def check_vt(block):
    counted = 0
    slvt = 0
    area = 0.0
    slvt_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
            continue
        size = um(block, master.getWidth()) * um(block, master.getHeight())
        counted += 1
        area += size
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
            slvt_area += size
    share = slvt / max(counted, 1)
    print(f"SLVT cells {slvt} of {counted} standard cells = {share:.4f} "
          f"(area share {slvt_area / max(area, 1e-9):.4f}), fill, decap and tap cells and macros not counted")
    check(share <= SLVT_SHARE, f"SLVT cells are {share:.4f} of the standard cells, above {SLVT_SHARE}")


def main():
    parser = argparse.ArgumentParser(description="hold a placed or routed ste to its floorplan and scan targets")
    parser.add_argument("--db", required=True, help="placed or routed database")
    parser.add_argument("--work", default="build/flow", help="ORFS WORK_HOME of the synthesis")
    parser.add_argument("--config", default=str(Path(__file__).resolve().parent / "config.mk"))
    parser.add_argument("--chains", help="scan chain plan written by the stitching (JSON)")
    args = parser.parse_args()

    if not Path(args.db).is_file():
        sys.exit(f"check_floorplan: no database {args.db}")
    db = odb.read_db(odb.dbDatabase.create(), args.db)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {args.db}")
    block = db.getChip().getBlock()
    stage = Path(args.db).name

    core, die = check_outline(block, args.work)
    check_utilization(block, core, stage)
    slots = macro_slots(block)
    check_macros(block, core, slots)
    check_channels(block, core, slots)
    check_pins(block, die, args.config)
    check_supplies(block)
    check_scan(block)
    check_chains(block, args.chains)
    check_vt(block)

    for warning in WARNINGS:
        print(f"WARN {warning}")
    for failure in FAILURES:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(FAILURES)} failures, {len(WARNINGS)} warnings")
    sys.exit(1 if FAILURES else 0)


if __name__ == "__main__":
    main()
