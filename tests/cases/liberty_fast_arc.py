#!/usr/bin/env python3
# ============================================================================
# liberty_fast_arc.py : model copy with one output or setup arc faster
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"liberty_fast_arc: ERROR {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, help="Liberty model written by views_timing.tcl")
parser.add_argument("--pin", required=True, help="pin whose arc is made faster")
parser.add_argument("--arc", choices=["output", "setup"], default="output",
                    help="clock-to-output arc of an output, or setup arc of an input")
parser.add_argument("--clock", default="clk")
parser.add_argument("--faster", type=float, default=5.0, help="ps taken off the arc")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    lines = open(args.lib).read().split("\n")
except OSError as error:
    fail(f"cannot read {args.lib}: {error}")

# pin group of the output
start = next((i for i, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(args.pin)}"\)\s*\{{', line)), None)
if start is None:
    fail(f"no pin {args.pin} in {args.lib}")
depth, end = 0, None
for i in range(start, len(lines)):
    depth += lines[i].count("{") - lines[i].count("}")
    if depth == 0:
        end = i
        break
if end is None:
    fail(f"pin {args.pin} is not closed in {args.lib}")

# rising_edge groups of the clock; with a late and an early arc, the late
# one (when the clock is high) is the one setup reads
kind_wanted = "rising_edge" if args.arc == "output" else "setup_rising"
tables = ("cell_rise", "cell_fall") if args.arc == "output" else ("rise_constraint", "fall_constraint")
groups = []
for i in range(start, end):
    if re.match(r"\s*timing\(\)\s*\{", lines[i]):
        depth, j = 0, i
        while True:
            depth += lines[j].count("{") - lines[j].count("}")
            if depth == 0:
                break
            j += 1
        text = "\n".join(lines[i:j + 1])
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
        kind = re.search(r"timing_type\s*:\s*(\w+)", text)
        when = re.search(r'when\s*:\s*"([^"]+)"', text)
        if related and related.group(1) == args.clock and kind and kind.group(1) == kind_wanted:
            groups.append((i, j, when.group(1) if when else None))
if len(groups) > 1:
    groups = [group for group in groups if group[2] == args.clock]
if len(groups) != 1:
    fail(f"found {len(groups)} {kind_wanted} arcs of {args.pin} from {args.clock}, not 1")

first, last, _ = groups[0]
table, changed = None, 0
for i in range(first, last):
    match = re.match(r"\s*(\w+)\(", lines[i])
    if match and match.group(1) not in ("values", "index_1", "index_2"):
        table = match.group(1)
    match = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', lines[i])
    if match and table in tables:
        values = [float(value) - args.faster for value in match.group(2).split(",")]
        lines[i] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
        changed += 1

if changed != 2:
    fail(f"found {changed} tables of the {kind_wanted} arc of {args.pin}, not 2")
open(args.out, "w").write("\n".join(lines))
print(f"liberty_fast_arc: {kind_wanted} arc of {args.pin} from {args.clock} made {args.faster} ps faster in {args.out}")
