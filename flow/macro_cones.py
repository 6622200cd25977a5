#!/usr/bin/env python3
# ============================================================================
# macro_cones.py : logic that scan cannot reach past the SRAM macros
# ============================================================================

import argparse
import os
import sys
import time
import traceback
from collections import Counter, defaultdict, deque

try:
    import odb  # noqa: F401
    from openroad import Design, Tech
except ImportError:
    # plain python3 has no odb, so run again inside OpenROAD's interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-threads", "1", "-exit", __file__] + sys.argv[1:])

MACRO, SEQUENTIAL, CLOCK_GATE, LOGIC, TIE, PHYSICAL = "macro", "sequential", "clock gate", "logic", "tie", "physical"
STANDARD = (SEQUENTIAL, CLOCK_GATE, LOGIC)
SUPPLY = ("POWER", "GROUND")

# A net with more loads than this is a broadcast (scan_en, resets, test mode)
# and would drag unrelated cells into one hierarchy, so labels never cross it.
LABEL_FANOUT = 32


class CheckError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Liberty view of the masters
# ----------------------------------------------------------------------------
LIB_PINS = """
set found {}
foreach pin [get_lib_pins -quiet */%s/*] {
  lappend found [get_property $pin name] [get_property $pin direction] [get_property $pin is_clock]
}
return [join $found]
"""


def liberty_pins(design, master):
    words = design.evalTclString(LIB_PINS % master.getName()).split()
    if len(words) % 3:
        raise CheckError(f"cannot parse the Liberty pins of {master.getName()}: {' '.join(words[:9])}")
    return {words[k]: (words[k + 1], words[k + 2] == "1") for k in range(0, len(words), 3)}


def classify(design, master):
    """Kind of the master and the role (in, out, clock) of each signal pin."""
    signals = [mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() not in SUPPLY]
    if not signals:
        return PHYSICAL, {}

    library = liberty_pins(design, master)
    if not library:
        raise CheckError(f"master {master.getName()} has signal pins and no Liberty cell")
    roles = {}
    for pin in signals:
        if pin not in library:
            raise CheckError(f"pin {master.getName()}/{pin} is not in the Liberty cell")
        direction, clock = library[pin]
        if direction == "input":
            roles[pin] = "clock" if clock else "in"
        elif direction in ("output", "tristate"):
            roles[pin] = "out"
        else:
            raise CheckError(f"pin {master.getName()}/{pin} has Liberty direction '{direction}'")

    if master.isBlock():
        kind = MACRO
    elif design.isSequential(master):
        kind = SEQUENTIAL
    elif "clock" in roles.values():
        kind = CLOCK_GATE
    elif "in" not in roles.values():
        kind = TIE
    else:
        kind = LOGIC
    return kind, roles


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, block):
        self.names, self.kinds, self.master_names = [], [], []
        self.inputs, self.outputs = [], []
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.clock_loads = Counter()
        self.port_in, self.port_out = set(), set()
        self.net_names = {}

        kinds = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getName() not in kinds:
                kinds[master.getName()] = classify(design, master)
            kind, roles = kinds[master.getName()]
            index = len(self.names)
            self.names.append(clean(inst.getName()))
            self.kinds.append(kind)
            self.master_names.append(master.getName())
            inputs, outputs = [], []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                role = roles.get(iterm.getMTerm().getName())
                if net is None or role is None or net.getSigType() in SUPPLY:
                    continue
                key = net.getId()
                self.net_names[key] = net.getName()
                if role == "in":
                    inputs.append(key)
                    self.loads[key].append(index)
                elif role == "clock":
                    self.clock_loads[key] += 1
                else:
                    outputs.append(key)
                    self.drivers[key].append(index)
            self.inputs.append(inputs)
            self.outputs.append(outputs)

        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or bterm.getSigType() in SUPPLY or net.getSigType() in SUPPLY:
                continue
            key = net.getId()
            self.net_names[key] = net.getName()
            if bterm.getIoType() in ("INPUT", "INOUT"):
                self.port_in.add(key)
            if bterm.getIoType() in ("OUTPUT", "INOUT"):
                self.port_out.add(key)

        self.clock_nets = self.find_clock_nets()

    def find_clock_nets(self):
        """Nets whose every load is a clock pin or a gate that drives only clock nets."""
        open_loads = {}
        for key in self.net_names:
            open_loads[key] = len(self.loads[key]) + (key in self.port_out)
        open_outputs = [len(outputs) for outputs in self.outputs]

        clock = set()
        queue = deque()
        for key, count in open_loads.items():
            if count == 0 and self.clock_loads[key]:
                clock.add(key)
                queue.append(key)
        while queue:
            key = queue.popleft()
            for cell in self.drivers[key]:
                if self.kinds[cell] != LOGIC:
                    continue
                open_outputs[cell] -= 1
                if open_outputs[cell]:
                    continue
                for net in self.inputs[cell]:
                    open_loads[net] -= 1
                    if open_loads[net] == 0 and net not in clock:
                        clock.add(net)
                        queue.append(net)
        return clock

    def backward(self, seeds):
        """Nets from which some path through logic cells reaches a seed net."""
        reached = set(seeds)
        queue = deque(reached)
        while queue:
            for cell in self.drivers[queue.popleft()]:
                if self.kinds[cell] != LOGIC:
                    continue
                for net in self.inputs[cell]:
                    if net not in reached and net not in self.clock_nets:
                        reached.add(net)
                        queue.append(net)
        return reached

    def forward(self, seeds):
        """Nets that some path through logic cells reaches from a seed net."""
        reached = set(seeds)
        queue = deque(reached)
        while queue:
            for cell in self.loads[queue.popleft()]:
                if self.kinds[cell] != LOGIC:
                    continue
                for net in self.outputs[cell]:
                    if net not in reached and net not in self.clock_nets:
                        reached.add(net)
                        queue.append(net)
        return reached

    def cells_of(self, kind):
        return [cell for cell, each in enumerate(self.kinds) if each == kind]


# ----------------------------------------------------------------------------
# Hierarchy labels
# ----------------------------------------------------------------------------
def scope(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    return ".".join(parts[:-1][:depth])


def hierarchy_labels(netlist, depth):
    """Scope of each cell, taken from the nearest named cell when the name is flat.

    Macros sit in thin wrappers, so they give no label.
    """
    labels = [scope(name, depth) if kind in STANDARD else None for name, kind in zip(netlist.names, netlist.kinds)]
    queue = deque(cell for cell, label in enumerate(labels) if label is not None)
    while queue:
        cell = queue.popleft()
        for net in netlist.inputs[cell] + netlist.outputs[cell]:
            neighbours = netlist.drivers[net] + netlist.loads[net]
            if net in netlist.clock_nets or len(neighbours) > LABEL_FANOUT:
                continue
            for other in neighbours:
                if labels[other] is None and netlist.kinds[other] in STANDARD:
                    labels[other] = labels[cell]
                    queue.append(other)
    inferred = sum(1 for cell, name in enumerate(netlist.names)
                   if netlist.kinds[cell] in STANDARD and scope(name, depth) is None)
    return ["(top)" if label is None else label for label in labels], inferred


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def percent(count, total):
    return 100.0 * count / total


def analyse(netlist, args, out):
    standard = [cell for cell, kind in enumerate(netlist.kinds) if kind in STANDARD]
    macros = netlist.cells_of(MACRO)
    if not standard:
        raise CheckError("the block holds no standard cells")
    if not macros:
        raise CheckError("the block holds no macros")

    data_nets = set(netlist.net_names) - netlist.clock_nets
    sink_nets = {net for net in data_nets
                 if net in netlist.port_out
                 or any(netlist.kinds[cell] in (SEQUENTIAL, CLOCK_GATE) for cell in netlist.loads[net])}
    source_nets = {net for net in data_nets
                   if net in netlist.port_in
                   or any(netlist.kinds[cell] == SEQUENTIAL for cell in netlist.drivers[net])}
    macro_in = {net for net in data_nets if any(netlist.kinds[cell] == MACRO for cell in netlist.loads[net])}
    macro_out = {net for net in data_nets if any(netlist.kinds[cell] == MACRO for cell in netlist.drivers[net])}

    observed = netlist.backward(sink_nets)
    to_macro = netlist.backward(macro_in)
    controlled = netlist.forward(source_nets)
    from_macro = netlist.forward(macro_out)

    unobservable = [cell for cell in standard
                    if any(net in to_macro for net in netlist.outputs[cell])
                    and not any(net in observed for net in netlist.outputs[cell])]
    uncontrollable = [cell for cell in standard
                      if any(net in from_macro for net in netlist.inputs[cell])
                      and not any(net in controlled for net in netlist.inputs[cell])]
    data_pins = [net for cell in standard for net in netlist.inputs[cell]]
    blind_pins = sum(1 for net in data_pins if net in from_macro and net not in controlled)
    clocking = {cell for cell in standard
                if netlist.outputs[cell] and all(net in netlist.clock_nets for net in netlist.outputs[cell])}
    dangling = sum(1 for cell in standard if cell not in clocking
                   and not any(net in observed or net in to_macro for net in netlist.outputs[cell]))

    # Inventory
    kinds = Counter(netlist.kinds)
    out(f"database        {args.db}")
    out(f"standard cells  {len(standard)} (logic {kinds[LOGIC]}, sequential {kinds[SEQUENTIAL]}, "
        f"clock gates {kinds[CLOCK_GATE]})")
    out(f"not counted     macros {kinds[MACRO]}, tie cells {kinds[TIE]}, "
        f"tap/fill/decap {kinds[PHYSICAL]}")
    out(f"clock network   {len(netlist.clock_nets)} nets, {len(clocking)} cells (clock gates included)")
    out(f"no data load    {dangling} standard cells reach no register, port or macro")
    out("")

    # Summary
    rows = [("unobservable: fan-out reaches only macro inputs", len(unobservable), len(standard)),
            ("uncontrollable: fan-in only from macro outputs", len(uncontrollable), len(standard)),
            ("input pins fed only by macro outputs", blind_pins, len(data_pins))]
    out(f"{'category':<50} {'count':>7} {'of':>7}  {'share':>7}")
    for label, count, total in rows:
        out(f"{label:<50} {count:>7} {total:>7}  {percent(count, total):>6.2f}%")
    out("")

    # A cell shared by several banks is counted under each of them, and in
    # the own column only when it reaches exactly one macro.
    macros = sorted(macros, key=lambda cell: netlist.names[cell])
    feeds, fed_by = defaultdict(list), defaultdict(list)
    for macro in macros:
        behind = netlist.backward(set(netlist.inputs[macro]) & data_nets)
        beyond = netlist.forward(set(netlist.outputs[macro]) & data_nets)
        for cell in unobservable:
            if any(net in behind for net in netlist.outputs[cell]):
                feeds[cell].append(macro)
        for cell in uncontrollable:
            if any(net in beyond for net in netlist.inputs[cell]):
                fed_by[cell].append(macro)
    out(f"{'macro':<44} {'unobservable':>12} {'own':>6} {'uncontrollable':>14} {'own':>6}")
    for macro in macros:
        counts = []
        for found in (feeds, fed_by):
            counts.append(sum(1 for reached in found.values() if macro in reached))
            counts.append(sum(1 for reached in found.values() if reached == [macro]))
        out(f"{netlist.names[macro]:<44} {counts[0]:>12} {counts[1]:>6} {counts[2]:>14} {counts[3]:>6}")
    out("")

    # Per hierarchy
    labels, inferred = hierarchy_labels(netlist, args.depth)
    groups = defaultdict(lambda: [0, 0])
    for cell in unobservable:
        groups[labels[cell]][0] += 1
    for cell in uncontrollable:
        groups[labels[cell]][1] += 1
    ranked = sorted(groups.items(), key=lambda item: (-sum(item[1]), item[0]))
    out(f"hierarchy to depth {args.depth}; {inferred} of {len(standard)} cells have flat names and take "
        f"the scope of the nearest named cell")
    out(f"{'scope':<48} {'unobservable':>12} {'uncontrollable':>14}")
    for label, counts in ranked[:args.top]:
        out(f"{label:<48} {counts[0]:>12} {counts[1]:>14}")
    if len(ranked) > args.top:
        rest = ranked[args.top:]
        out(f"{f'({len(rest)} more scopes)':<48} {sum(r[1][0] for r in rest):>12} {sum(r[1][1] for r in rest):>14}")
    out("")

    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("category\tcell\tmaster\tscope\n")
            for name, cells in (("unobservable", unobservable), ("uncontrollable", uncontrollable)):
                for cell in sorted(cells, key=lambda each: netlist.names[each]):
                    handle.write(f"{name}\t{netlist.names[cell]}\t{netlist.master_names[cell]}\t{labels[cell]}\n")

    return [(label, percent(count, total)) for label, count, total in rows[:2]]


def main():
    parser = argparse.ArgumentParser(description="count the logic that scan cannot reach past the SRAM macros")
    parser.add_argument("--db", required=True)
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty file, repeatable; LIB_FILES from the environment when none is given")
    parser.add_argument("--max-share", type=float, default=1.0, metavar="PCT")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels kept in the scope table")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--report", help="copy of the printed report")
    parser.add_argument("--cells", help="tab-separated list of the counted cells")
    args = parser.parse_args()

    lines = []

    def out(text):
        print(text, flush=True)
        lines.append(text)

    start = time.monotonic()
    status = 2
    try:
        libs = args.lib or os.environ.get("LIB_FILES", "").split()
        if not libs:
            raise CheckError("no Liberty files (give --lib or set LIB_FILES)")
        for path in libs + [args.db]:
            if not os.path.isfile(path):
                raise CheckError(f"cannot read {path}")

        tech = Tech()
        for path in libs:
            try:
                tech.readLiberty(path)
            except RuntimeError as error:
                raise CheckError(f"cannot read {path}: {error}") from None
        design = Design(tech)
        try:
            design.readDb(args.db)
        except RuntimeError as error:
            raise CheckError(f"cannot read {args.db}: {error}") from None
        block = design.getBlock()
        if block is None:
            raise CheckError(f"{args.db} holds no block")

        shares = analyse(Netlist(design, block), args, out)
        status = 0
        for label, share in shares:
            if share > args.max_share:
                out(f"FAIL {label.split(':')[0]} share {share:.2f}% is above {args.max_share:.2f}%")
                status = 1
        if status == 0:
            out(f"PASS both shares are at most {args.max_share:.2f}%")
    except CheckError as error:
        out(f"ERROR {error}")
    except Exception as error:  # noqa: BLE001
        traceback.print_exc()
        out(f"ERROR {type(error).__name__}: {error}")

    out(f"macro_cones: exit {status} after {time.monotonic() - start:.1f} s")
    if args.report:
        try:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"ERROR cannot write {args.report}: {error}\nmacro_cones: exit 2")
            status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
