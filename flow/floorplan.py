#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline, macro slots and pins for ste
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets and kit figures (um)
# ----------------------------------------------------------------------------
# The outline is frozen with the netlist, as the 2:1 die whose core the
# synthesized cells with scan and the macros fill to 52%. --candidate sizes
# it again from the current synthesis.
DIE_WIDTH   = 113.94
DIE_HEIGHT  = 227.88
UTILIZATION = 0.52
OUTLINE_STEP = 0.27
CHANNEL     = 14.0
PAIR_GAP    = 15.12
STACK_GAP   = 0.96
SITE_WIDTH  = 0.054
ROW_HEIGHT  = 0.27
TRACK_PITCH = 0.048
TRACK_START = 0.012
PIN_DEPTH   = 0.192
PIN_WIDTH   = 0.024
PIN_MARGIN  = 2.0
SOUTH_PITCH = 0.24
MARGIN      = 1.08

ASAP7 = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MACRO_LEFS = [ASAP7 / "lef" / "fakeram7_256x32.lef", ASAP7 / "lef" / "fakeram_256x64.lef"]
CELL_LEF = ASAP7 / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"

# scan twins of the flops that synthesis leaves
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
              "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def synthesized_cells(report):
    """Cell counts and the chip area from yosys' stat report."""
    counts = {}
    chip_area = None
    for line in Path(report).read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+[\d.E+-]+\s+(\S+)$", line)
        if match and not match.group(2).endswith("cells"):
            counts[match.group(2)] = int(match.group(1))
        match = re.search(r"Chip area for module '\\?ste':\s+([\d.]+)", line)
        if match:
            chip_area = float(match.group(1))
    if chip_area is None or not counts:
        sys.exit(f"floorplan: no cell table or chip area in {report}")
    return counts, chip_area


def liberty_areas(libs, names):
    areas = {}
    for lib in libs:
        text = Path(lib).read_text()
        for name in names:
            match = re.search(r"cell\s*\(\s*" + name + r"\s*\)\s*\{.*?area\s*:\s*([\d.]+)", text, re.S)
            if match:
                areas[name] = float(match.group(1))
    return areas


def netlist_macros(netlist, masters):
    """Macro instances by group and bank, found in the synthesized netlist."""
    found = {}
    pattern = re.compile(r"^\s*(" + "|".join(masters) + r")\s+\\?(\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            master, name = match.groups()
            group = re.search(r"(buy_table|sell_table|order_store)\[(\d+)\]", name)
            if not group:
                sys.exit(f"floorplan: macro {name} belongs to no known group")
            found.setdefault(group.group(1), {})[int(group.group(2))] = (name, master)
    for group in ("buy_table", "sell_table", "order_store"):
        if group not in found:
            sys.exit(f"floorplan: no {group} macros in {netlist}")
    banks = len(found["buy_table"])
    if banks not in (3, 4, 5) or len(found["sell_table"]) != banks or len(found["order_store"]) != 4:
        sys.exit(f"floorplan: {banks} buy, {len(found['sell_table'])} sell and "
                 f"{len(found['order_store'])} order-store macros fit no planned window")
    return found


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def candidate_outline(area):
    """2:1 die on the placement grid whose core the area fills nearest 52%."""
    core = area / UTILIZATION
    width = (6 * MARGIN + math.sqrt(36 * MARGIN ** 2 - 8 * (4 * MARGIN ** 2 - core))) / 4
    width = round(round(width / OUTLINE_STEP) * OUTLINE_STEP, 4)
    return width, round(2 * width, 4)


# ----------------------------------------------------------------------------
# Macro slots
# ----------------------------------------------------------------------------
def level_row(banks, width, x_start):
    """Facing pairs (MY, R0) that share a pin channel, back to back."""
    slots = []
    x = x_start
    for index, bank in enumerate(sorted(banks)):
        if index % 2 == 0:
            slots.append((bank, x, "MY"))
            x += width + PAIR_GAP
        else:
            slots.append((bank, x, "R0"))
            x += width
    return slots, slots[-1][1] + width - x_start


def on_track(y, orient, upward):
    """Origin that puts the macro's M4 pins on track, as place_macro would."""
    offset = TRACK_PITCH / 2 if orient in ("MX", "R180") else 0.0
    steps = (y - offset) / TRACK_PITCH
    steps = math.ceil(steps - 1e-6) if upward else math.floor(steps + 1e-6)
    return round(offset + steps * TRACK_PITCH, 4)


def place_macros(macros, sizes, die_width, die_height):
    left, bottom = MARGIN, MARGIN
    right, top = die_width - MARGIN, die_height - MARGIN
    store = macros["order_store"]
    store_width, store_height = sizes[next(iter(store.values()))[1]]
    table_width, table_height = sizes[next(iter(macros["buy_table"].values()))[1]]

    # Order store column at the east edge, centred, pins facing west. Stacked
    # macros stand 20 M4 tracks apart, because a wire to the lowest pin of one
    # breaks M4 spacing to the obstruction of the macro below it.
    store_x = right - store_width
    column = len(store) * store_height + (len(store) - 1) * STACK_GAP
    store_y = on_track((bottom + top - column) / 2, "R0", True)
    if store_y - bottom < CHANNEL:
        sys.exit(f"floorplan: the order store column leaves {store_y - bottom:.2f} um above and below")
    placed = []
    for index, bank in enumerate(sorted(store)):
        placed.append(("order_store", bank, store_x, store_y + index * (store_height + STACK_GAP), "R0"))

    # Level tables go along the north and south edges, west of the column. With
    # an odd bank count the last table is left without a partner, and as MY its
    # pins face the channel in front of the order store.
    # The rows stand centred between the west edge and the order store. A
    # channel under 14 um on either side starves the west pins and the store's
    # pins of routing, so such an outline is refused.
    _, row_width = level_row(macros["buy_table"], table_width, 0.0)
    spare = store_x - left - row_width
    west_gap = round(math.floor(spare / 2 / SITE_WIDTH) * SITE_WIDTH, 4)
    if west_gap < CHANNEL or spare - west_gap < CHANNEL:
        sys.exit(f"floorplan: the core leaves {west_gap:.2f} and {spare - west_gap:.2f} um beside "
                 f"the level tables, under the {CHANNEL} um channel")

    buy, _ = level_row(macros["buy_table"], table_width, left + west_gap)
    for bank, x, orient in buy:
        placed.append(("buy_table", bank, x, on_track(top - table_height, orient, False), orient))

    # the sell row mirrors the buy row about the horizontal axis
    sell, _ = level_row(macros["sell_table"], table_width, left + west_gap)
    mirrored = {"MY": "R180", "R0": "MX"}
    for bank, x, orient in sell:
        placed.append(("sell_table", bank, x, on_track(bottom, mirrored[orient], True), mirrored[orient]))

    slots = []
    for group, bank, x, y, orient in placed:
        name, master = macros[group][bank]
        w, h = sizes[master]
        slots.append({"group": group, "bank": bank, "name": name, "master": master,
                      "x": round(x, 4), "y": round(y, 4), "width": w, "height": h,
                      "orient": orient})
    return slots


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


WEST_NORTH = (["gw_order_valid", "gw_order_ready"] + bus("gw_order_data", 128)
              + ["gw_ack_valid", "gw_ack_ready"] + bus("gw_ack_data", 64))
WEST_SOUTH = (["mt_print_valid", "mt_print_ready"] + bus("mt_print_data", 64)
              + ["mt_elect_valid", "mt_elect_ready"] + bus("mt_elect_data", 128) + ["mt_halt"])
SOUTH_WEST = (["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite"] + bus("apb_paddr", 12)
              + bus("apb_pwdata", 32) + bus("apb_prdata", 32) + ["apb_pready", "apb_pslverr"]
              + ["tck", "trst_n", "tap_tms", "tap_tdi", "tap_tdo"])
SOUTH_CENTRE = ["clk", "rst_n"]
SOUTH_EAST = ["scan_en"] + bus("scan_in", 12) + bus("scan_out", 12)


def free_spans(low, high, blocked):
    spans = [(low, high)]
    for start, end in sorted(blocked):
        kept = []
        for a, b in spans:
            if end <= a or start >= b:
                kept.append((a, b))
                continue
            if start > a:
                kept.append((a, start))
            if end < b:
                kept.append((end, b))
        spans = kept
    return [(a, b) for a, b in spans if b - a > 2 * TRACK_PITCH]


def tracks(spans):
    for a, b in spans:
        first = math.ceil((a - TRACK_START) / TRACK_PITCH)
        last = math.floor((b - TRACK_START) / TRACK_PITCH)
        for k in range(first, last + 1):
            yield round(TRACK_START + k * TRACK_PITCH, 3)


def spread(names, spans, descending):
    """Even spread of the pins over the free tracks, in the given order."""
    free = list(tracks(spans))
    if descending:
        free.reverse()
    if len(free) < len(names):
        sys.exit(f"floorplan: {len(names)} pins need more than {len(free)} tracks")
    step = len(free) / len(names)
    return [(name, free[int(index * step + step / 2)]) for index, name in enumerate(names)]


def pack(names, spans, start, pitch):
    """Pins at a fixed pitch from start eastward, skipping blocked spans."""
    placed = []
    position = start
    for name in names:
        while not any(a <= position <= b for a, b in spans):
            later = [a for a, b in spans if a > position]
            if not later:
                sys.exit(f"floorplan: no room on the south edge for {name}")
            position = later[0]
        on_track = round(TRACK_START + math.ceil((position - TRACK_START) / TRACK_PITCH) * TRACK_PITCH, 3)
        placed.append((name, on_track))
        position = on_track + pitch
    return placed


def centred(count, spans, middle, pitch):
    """First track of a run of pins in one span, centred nearest the middle."""
    best = None
    length = (count - 1) * pitch
    for a, b in spans:
        for x in tracks([(a, b - length)]):
            distance = abs(x + length / 2 - middle)
            if best is None or distance < best[0]:
                best = (distance, x)
    if best is None:
        sys.exit(f"floorplan: no span of the south edge holds {count} pins")
    return best[1]


def place_pins(slots, die_width, die_height):
    left, bottom = MARGIN, MARGIN
    right, top = die_width - MARGIN, die_height - MARGIN
    middle = die_height / 2
    west_blocked = [(s["y"] - PIN_MARGIN, s["y"] + s["height"] + PIN_MARGIN)
                    for s in slots if s["x"] < left + 0.1]

    north = free_spans(middle + PIN_MARGIN, top - PIN_MARGIN, west_blocked)
    south = free_spans(bottom + PIN_MARGIN, middle - PIN_MARGIN, west_blocked)
    west = spread(WEST_NORTH, north, True) + spread(WEST_SOUTH, south, True)

    # South pins lie in the margin below the tables' edge on M5, which the
    # macros leave free, so their places follow the die alone.
    edge = [(left + PIN_MARGIN, right - PIN_MARGIN)]
    centre = centred(len(SOUTH_CENTRE), edge, die_width / 2, SOUTH_PITCH)
    south_pins = pack(SOUTH_WEST, edge, left + PIN_MARGIN, SOUTH_PITCH)
    south_pins += pack(SOUTH_CENTRE + SOUTH_EAST, edge, centre, SOUTH_PITCH)
    if south_pins[len(SOUTH_WEST) - 1][1] >= centre:
        sys.exit("floorplan: APB and TAP pins run past the centre of the south edge")
    return west, south_pins


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_if_changed(path, text):
    """Leave an unchanged file alone, so that make does not redo the floorplan."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_outputs(out, width, height, slots, west, south, summary):
    out.mkdir(parents=True, exist_ok=True)

    write_if_changed(out / "ste_floorplan.mk", 
        f"export DIE_AREA  = 0 0 {width} {height}\n"
        f"export CORE_AREA = {MARGIN} {MARGIN} {round(width - MARGIN, 4)} {round(height - MARGIN, 4)}\n")

    lines = ["source $::env(STE_FLOW)/macro_query.tcl", ""]
    for group in ("order_store", "buy_table", "sell_table"):
        lines.append(f"# {group.replace('_', ' ')}")
        for s in sorted((s for s in slots if s["group"] == group), key=lambda s: s["bank"]):
            lines.append(f"place_macro -macro_name [ste_macro {group} {s['bank']}] "
                         f"-location {{{s['x']} {s['y']}}} -orientation {s['orient']}")
        lines.append("")
    write_if_changed(out / "ste_macros.tcl", "\n".join(lines))

    # The outline holds only for the synthesis that it was sized from.
    lines = ["set report [open $::env(REPORTS_DIR)/synth_stat.txt]",
             "regexp {Chip area for module '\\\\?ste':\\s+([0-9.]+)} [read $report] -> chip_area",
             "close $report",
             f"if {{$chip_area != {summary['chip_area_um2']}}} {{",
             "  utl::error FLW 940 \"The floorplan is older than the synthesis: run flow/floorplan.py\"",
             "}",
             "",
             "# west edge, north to south"]
    for name, y in west:
        lines.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{0 {y}}} "
                     f"-pin_size {{{PIN_DEPTH} {PIN_WIDTH}}} -force_to_die_boundary")
    lines += ["", "# south edge, west to east"]
    for name, x in south:
        lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x} 0}} "
                     f"-pin_size {{{PIN_WIDTH} {PIN_DEPTH}}} -force_to_die_boundary")
    write_if_changed(out / "ste_pins.tcl", "\n".join(lines) + "\n")

    write_if_changed(out / "ste_floorplan.json", json.dumps(summary, indent=2) + "\n")


def chip_area(work):
    return synthesized_cells(Path(work) / "reports/asap7/ste/base/synth_stat.txt")[1]


def synthesized_area(work):
    """Cell area with scan twins, and macro area, from the synthesis report."""
    report = Path(work) / "reports/asap7/ste/base/synth_stat.txt"
    netlist = Path(work) / "results/asap7/ste/base/1_2_yosys.v"
    macro_sizes = lef_sizes(MACRO_LEFS)
    cell_sizes = lef_sizes([CELL_LEF])
    counts, chip_area = synthesized_cells(report)

    # The report counts macros at their Liberty area, the core at their LEF area.
    macro_libs = [ASAP7 / "lib/NLDM" / f"{name}.lib" for name in macro_sizes]
    lib_areas = liberty_areas(macro_libs, list(macro_sizes))
    macro_count = {name: counts.get(name, 0) for name in macro_sizes}
    cell_area = chip_area - sum(macro_count[n] * lib_areas[n] for n in macro_sizes)
    macro_area = sum(macro_count[n] * macro_sizes[n][0] * macro_sizes[n][1] for n in macro_sizes)

    # every flop outside the TAP becomes its scan twin
    tap_flops = sum(1 for line in open(netlist) if re.match(r"\s*DFF[HL]QNx\d_\S+\s+\\u_tap\.", line))
    scan_area = 0.0
    for flop, twin in SCAN_TWINS.items():
        count = sum(n for name, n in counts.items() if name.startswith(flop + "_"))
        if flop == "DFFHQNx1":
            count -= tap_flops
        w0, h0 = cell_sizes[flop + "_ASAP7_75t_L"]
        w1, h1 = cell_sizes[twin + "_ASAP7_75t_L"]
        scan_area += count * (w1 * h1 - w0 * h0)
    return cell_area, scan_area, macro_area


def main():
    parser = argparse.ArgumentParser(description="ste floorplan from the synthesized netlist")
    parser.add_argument("--work", default="build/flow", help="ORFS WORK_HOME")
    parser.add_argument("--candidate", action="store_true",
                        help="size the outline from this synthesis instead of the frozen one")
    args = parser.parse_args()

    work = Path(args.work)
    netlist = work / "results/asap7/ste/base/1_2_yosys.v"

    cell_area, scan_area, macro_area = synthesized_area(work)
    macro_sizes = lef_sizes(MACRO_LEFS)
    macros = netlist_macros(netlist, list(macro_sizes))

    width, height = DIE_WIDTH, DIE_HEIGHT
    if args.candidate:
        width, height = candidate_outline(cell_area + scan_area + macro_area)
    slots = place_macros(macros, macro_sizes, width, height)
    west, south = place_pins(slots, width, height)

    summary = {"chip_area_um2": chip_area(work), "cell_area_um2": round(cell_area, 2), "scan_area_um2": round(scan_area, 2),
               "macro_area_um2": round(macro_area, 2), "die_width_um": width,
               "die_height_um": height,
               "utilization": round((cell_area + scan_area + macro_area)
                                    / ((width - 2 * MARGIN) * (height - 2 * MARGIN)), 4),
               "macros": slots}
    write_outputs(work / "floorplan", width, height, slots, west, south, summary)
    print(f"floorplan: die {width} x {height} um, cells {cell_area + scan_area:.0f} um2 "
          f"with scan, macros {macro_area:.0f} um2, utilization {summary['utilization']:.3f}")


if __name__ == "__main__":
    main()
