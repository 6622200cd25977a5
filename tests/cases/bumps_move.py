#!/usr/bin/env python3
# ============================================================================
# bumps_move.py : bump list copy with one bump moved
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--bumps", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--shift", type=float, default=5.0, help="um added to the first bump's x")
args = parser.parse_args()

text = open(args.bumps).read()
match = re.search(r'\["M9", ([\d.]+), ([\d.]+)\]', text)
if not match:
    sys.exit(f"bumps_move: no bump in {args.bumps}")
moved = f'["M9", {float(match.group(1)) + args.shift:.3f}, {match.group(2)}]'
open(args.out, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"bumps_move: {match.group(0)} moved to {moved} in {args.out}")
