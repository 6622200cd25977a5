#!/usr/bin/env python3
# ============================================================================
# check_lef.py : LEF abstract of ste against the frozen pin plan
# ============================================================================

import argparse
import re
import sys

PLACE_PIN = re.compile(r"^place_pin\s+-pin_name\s+\{([^}]+)\}\s+-layer\s+(\S+)\s+"
                       r"-location\s+\{(\S+)\s+(\S+)\}")
RECT = re.compile(r"^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$")
SUPPLY_USES = {"POWER", "GROUND"}


def unreadable(message):
    print(f"check_lef: ERROR {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        unreadable(f"cannot read {path}: {error.strerror}")


def read_plan(path):
    """Pins of ste_pins.tcl in the order the file places them."""
    plan = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line.startswith("place_pin"):
            continue
        match = PLACE_PIN.match(line)
        if not match:
            unreadable(f"{path}:{number}: unparsed place_pin line")
        name, layer, x, y = match.groups()
        plan.append({"name": name, "layer": layer, "x": float(x), "y": float(y)})
    if not plan:
        unreadable(f"{path}: no place_pin line")
    return plan


def read_lef(path):
    """Outline, pins and obstructions of the one macro in the file."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                unreadable(f"{path}:{number}: unparsed SIZE line")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = {"name": words[1], "use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
            layer = None
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1].rstrip(";").strip()
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match or layer is None:
                unreadable(f"{path}:{number}: unparsed RECT line")
            box = tuple(float(value) for value in match.groups())
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["rects"].append((layer, box))
            else:
                unreadable(f"{path}:{number}: RECT outside a pin or OBS")
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if size is None:
        unreadable(f"{path}: no SIZE")
    if not pins:
        unreadable(f"{path}: no PIN")
    return size, pins, obstructions


def side_of(box, size, tolerance):
    """Edge that a rectangle touches, or None."""
    x_min, y_min, x_max, y_max = box
    width, height = size
    sides = []
    if abs(x_min) <= tolerance:
        sides.append("west")
    if abs(x_max - width) <= tolerance:
        sides.append("east")
    if abs(y_min) <= tolerance:
        sides.append("south")
    if abs(y_max - height) <= tolerance:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


# position along an edge in the plan's order: west and east run north to
# south, south and north west to east
def along(side, x, y):
    return -y if side in ("west", "east") else x


def main():
    parser = argparse.ArgumentParser(description="check a LEF abstract against the pin plan")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="ste_pins.tcl written by flow/floorplan.py")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--full-obs", default="M1,M2,M3,M4,M5,M6,M7",
                        help="layers that must be obstructed over the whole outline")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    args = parser.parse_args()

    plan = read_plan(args.pins)
    size, pins, obstructions = read_lef(args.lef)
    failures = []

    # planned side and position of each pin
    planned = {}
    for entry in plan:
        side = None
        for candidate, hit in (("west", entry["x"] == 0), ("south", entry["y"] == 0),
                               ("east", abs(entry["x"] - size[0]) <= args.tolerance),
                               ("north", abs(entry["y"] - size[1]) <= args.tolerance)):
            if hit:
                side = candidate
                break
        if side is None:
            unreadable(f"{args.pins}: {entry['name']} at ({entry['x']}, {entry['y']}) is on no edge")
        planned[entry["name"]] = dict(entry, side=side)

    # every signal pin on its planned layer and side
    found = {}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        if name not in planned:
            failures.append(f"{name}: in the LEF but not in the plan")
            continue
        if len(pin["rects"]) != 1:
            failures.append(f"{name}: {len(pin['rects'])} shapes, expected one")
            continue
        layer, box = pin["rects"][0]
        want = planned[name]
        side = side_of(box, size, args.tolerance)
        if layer != want["layer"]:
            failures.append(f"{name}: on {layer}, planned on {want['layer']}")
        if side != want["side"]:
            failures.append(f"{name}: on the {side or 'no'} edge, planned on the {want['side']} edge")
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        found[name] = (side, along(side, *centre))
        offset = abs(found[name][1] - along(side, want["x"], want["y"]))
        if offset > args.tolerance:
            failures.append(f"{name}: {offset:.3f} um from its planned place")
    for name in planned:
        if name not in pins:
            failures.append(f"{name}: planned but not in the LEF")

    # order along each edge
    for side in ("west", "south", "east", "north"):
        wanted = [entry["name"] for entry in plan
                  if planned[entry["name"]]["side"] == side and entry["name"] in found
                  and found[entry["name"]][0] == side]
        actual = sorted(wanted, key=lambda name: found[name][1])
        for index, (plan_name, lef_name) in enumerate(zip(wanted, actual)):
            if plan_name != lef_name:
                failures.append(f"{side} edge: position {index + 1} holds {lef_name}, planned {plan_name}")
                break

    # supplies on the top grid only
    supplies = [pin for pin in pins.values() if pin["use"] in SUPPLY_USES]
    if {pin["use"] for pin in supplies} != SUPPLY_USES:
        failures.append("the LEF lacks a power or a ground pin")
    for pin in supplies:
        layers = {layer for layer, box in pin["rects"]}
        if layers != {args.supply_layer}:
            failures.append(f"{pin['name']}: shapes on {sorted(layers)}, expected {args.supply_layer} only")

    # no track over the block below the grid
    outline = (0.0, 0.0, size[0], size[1])
    for layer in args.full_obs.split(","):
        covered = any(all(abs(a - b) <= args.tolerance for a, b in zip(box, outline))
                      for box in obstructions.get(layer, []))
        if not covered:
            failures.append(f"{layer}: no obstruction over the whole outline")

    signal_count = len([pin for pin in pins.values() if pin["use"] not in SUPPLY_USES])
    for failure in failures:
        print(f"check_lef: FAIL {failure}")
    print(f"check_lef: {signal_count} signal pins against {len(plan)} planned, "
          f"{len(supplies)} supply pins, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
