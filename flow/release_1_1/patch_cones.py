#!/usr/bin/env python3
# ============================================================================
# patch_cones.py : registers whose next state the new RTL changes
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

SCRIPT = """read_slang {old} --top {module}
rename {module} gold
read_slang {new} --top {module}
rename {module} gate
proc
memory
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 1
equiv_induct -seq 1
tee -o {status} equiv_status
"""

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="RTL folder of the start")
parser.add_argument("--new", required=True, help="RTL folder of the change")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

old_folder = pathlib.Path(args.old)
new_folder = pathlib.Path(args.new)
work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)

old_files = {path.name for path in old_folder.glob("*.sv")}
new_files = {path.name for path in new_folder.glob("*.sv")}
if not old_files or old_files != new_files:
    sys.exit(f"patch_cones: ERROR the RTL file sets differ or are empty: {sorted(old_files ^ new_files)}")

changed = sorted(name for name in new_files
                 if (old_folder / name).read_bytes() != (new_folder / name).read_bytes())
if not changed:
    sys.exit("patch_cones: ERROR no RTL file differs from the start")

# Each changed file holds one module of its own name; every register of the
# module is compared from equal states, and an unproven one has a new next
# state.
lines = ["# registers whose next state differs, by module (yosys equiv_make, equiv_simple, equiv_induct)"]
for name in changed:
    module = name[:-3]
    status = work / f"{module}.status"
    script = work / f"{module}.ys"
    script.write_text(SCRIPT.format(old=(old_folder / name).resolve(), new=(new_folder / name).resolve(),
                                    module=module, status=status.resolve()))
    log = work / f"{module}.log"
    with log.open("w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not status.exists():
        sys.exit(f"patch_cones: ERROR yosys failed on {module}, see {log}")

    text = status.read_text()
    total = re.search(r"Found (\d+) \$equiv cells in equiv:", text)
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven\.", text)
    if not total or not counts:
        sys.exit(f"patch_cones: ERROR no equiv_status summary in {status}")
    registers = []
    for line in text.splitlines():
        match = re.match(r"\s+Unproven \$equiv \S+: \\(\S+)_gold( \[\d+\])? \\\S+_gate( \[\d+\])?$", line)
        if match:
            registers.append(match.group(1) + (match.group(2) or "").replace(" ", ""))
        elif line.strip().startswith("Unproven") and "unproven" not in line:
            sys.exit(f"patch_cones: ERROR unparsed line in {status}: {line}")
    if len(registers) != int(counts.group(2)):
        sys.exit(f"patch_cones: ERROR {len(registers)} registers read, {counts.group(2)} unproven in {status}")
    for register in registers:
        lines.append(f"register {module} {register}")
    print(f"patch_cones: {module}: {total.group(1)} compared, {counts.group(1)} equal, {len(registers)} changed")

pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
