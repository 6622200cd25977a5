#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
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

HALO = 2.0
TOLERANCE = 0.05
FAILURES = []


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
    check(abs((die[3] - die[1]) / (die[2] - die[0]) - floorplan.ASPECT) < 0.01,
          f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is not 2:1 with the long edge west")
    core = box(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]

    cell_area, scan_area, _ = floorplan.synthesized_area(work)

    macro_area = 0.0
    placed_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() == "CORE":
            placed_area += area
    starting = (cell_area + scan_area + macro_area) / (width * height)
    placed = (placed_area + macro_area) / (width * height)
    print(f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {width:.3f} x {height:.3f} um, synthesized utilization {starting:.3f} "
          f"with scan, placed utilization {placed:.3f}")
    check(abs(starting - floorplan.UTILIZATION) < 0.005,
          f"synthesized cells with scan and macros fill {starting:.3f} of the core, not 0.52")
    return core, die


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
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_scan(block):
    plain = []
    loose = []
    scanned = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName().startswith("u_tap."):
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


def main():
    parser = argparse.ArgumentParser(description="hold a placed ste to its floorplan and scan targets")
    parser.add_argument("--db", required=True, help="placed database")
    parser.add_argument("--work", default="build/flow", help="ORFS WORK_HOME of the synthesis")
    parser.add_argument("--config", default=str(Path(__file__).resolve().parent / "config.mk"))
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.db)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {args.db}")
    block = db.getChip().getBlock()

    core, die = check_outline(block, args.work)
    slots = macro_slots(block)
    check_macros(block, core, slots)
    check_channels(block, core, slots)
    check_pins(block, die, args.config)
    check_supplies(block)
    check_scan(block)

    for failure in FAILURES:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(FAILURES)} failures")
    sys.exit(1 if FAILURES else 0)


if __name__ == "__main__":
    main()
