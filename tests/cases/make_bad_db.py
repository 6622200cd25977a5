#!/usr/bin/env python3
# ============================================================================
# make_bad_db.py : database copies with one planted fault
# ============================================================================

import argparse
import json
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import check_floorplan as checker  # noqa: E402

CASES = ("chain_break", "chain_skip", "chain_fork", "chain_crossed", "chain_lengths", "clock_root",
         "lockup_removed", "lockup_clock", "lockup_polarity", "lockup_stray", "sync_end", "scan_enable",
         "pin_side", "pin_order", "slvt", "utilization", "plan", "plan_count")


def fail(message):
    sys.exit(f"make_bad_db: {message}")


def move(sink, net):
    sink.disconnect()
    sink.connect(net)


def output_net(cell):
    return cell["inst"].findITerm("QN" if cell["kind"] == "flop" else "Q").getNet()


def traced_chains(block):
    domains = {}
    chains = [checker.trace_chain(block, index, domains) for index in range(checker.SCAN_CHAINS)]
    if checker.FAILURES or any(chain["end"] is None for chain in chains):
        fail(f"the source database has broken chains: {checker.FAILURES[:2]}")
    return chains


def plain_run(chain, start, count, domain="clk"):
    """First position from start where count flops and both neighbours are flops of one clock."""
    cells = chain["cells"]
    for k in range(max(start, 1), len(cells) - count - 1):
        window = cells[k - 1:k + count + 1]
        if all(cell["kind"] == "flop" and cell["domain"] == domain for cell in window):
            return k
    fail(f"scan chain {chain['index']} has no run of {count} {domain} flops")


# ----------------------------------------------------------------------------
# Chain faults
# ----------------------------------------------------------------------------
def chain_break(block):
    chain = traced_chains(block)[3]
    k = plain_run(chain, len(chain["cells"]) // 2, 1)
    chain["links"][k].disconnect()
    print(f"opened the scan input of {chain['cells'][k]['name']} on chain 3")


def chain_skip(block):
    chain = traced_chains(block)[5]
    k = plain_run(chain, len(chain["cells"]) // 2, 1)
    feed = chain["links"][k].getNet()
    chain["links"][k].disconnect()
    move(chain["links"][k + 1], feed)
    print(f"took {chain['cells'][k]['name']} out of chain 5")


def chain_fork(block):
    chains = traced_chains(block)
    source, target = chains[6], chains[7]
    k = plain_run(source, len(source["cells"]) // 2, 1)
    j = plain_run(target, len(target["cells"]) // 2, 1)
    move(source["links"][k], target["links"][j].getNet())
    print(f"fed {source['cells'][k]['name']} of chain 6 from the link before {target['cells'][j]['name']} of chain 7")


def chain_crossed(block):
    chains = traced_chains(block)
    first, second = chains[0]["links"][-1], chains[1]["links"][-1]
    first_net, second_net = first.getNet(), second.getNet()
    move(first, second_net)
    move(second, first_net)
    print(f"swapped the nets of {first.getName()} and {second.getName()}")


def chain_lengths(block):
    chains = traced_chains(block)
    source, target = chains[1], chains[2]
    count = 6
    k = plain_run(source, len(source["cells"]) // 3, count)
    j = plain_run(target, len(target["cells"]) // 3, 0)
    feed = source["links"][k].getNet()
    gap = target["links"][j].getNet()
    move(source["links"][k + count], feed)
    move(target["links"][j], output_net(source["cells"][k + count - 1]))
    move(source["links"][k], gap)
    print(f"moved {count} flops from chain 1 to chain 2 before {target['cells'][j]['name']}")


def find_lockup(chains):
    for chain in chains:
        for k, cell in enumerate(chain["cells"]):
            if cell["kind"] == "lockup" and 0 < k < len(chain["cells"]) - 1:
                return chain, k
    fail("the source database has no lockup latch between two flops")


def lockup_removed(block):
    chain, k = find_lockup(traced_chains(block))
    feed = chain["links"][k].getNet()
    move(chain["links"][k + 1], feed)
    odb.dbInst_destroy(chain["cells"][k]["inst"])
    print(f"removed lockup {chain['cells'][k]['name']} from chain {chain['index']}")


def lockup_clock(block):
    chain, k = find_lockup(traced_chains(block))
    latch, after = chain["cells"][k], chain["cells"][k + 1]
    move(latch["inst"].findITerm("CLK"), after["inst"].findITerm("CLK").getNet())
    print(f"clocked lockup {latch['name']} from the clock of {after['name']}")


def lockup_polarity(block):
    chain, k = find_lockup(traced_chains(block))
    latch = chain["cells"][k]
    clock = latch["inst"].findITerm("CLK")
    inverter = odb.dbInst_create(block, block.getDataBase().findMaster("INVx2_ASAP7_75t_L"), "bad_lockup_inverter")
    inverted = odb.dbNet_create(block, "bad_lockup_clock")
    inverter.findITerm("A").connect(clock.getNet())
    inverter.findITerm("Y").connect(inverted)
    move(clock, inverted)
    print(f"inverted the clock of lockup {latch['name']}")


def lockup_stray(block):
    master = block.getDataBase().findMaster("DLLx1_ASAP7_75t_L")
    latch = odb.dbInst_create(block, master, "bad_stray_lockup")
    latch.findITerm("CLK").connect(block.findNet("clk"))
    print("added a lockup latch on no chain")


def clock_root(block):
    chain = traced_chains(block)[8]
    k = plain_run(chain, len(chain["cells"]) // 2, 1)
    move(chain["cells"][k]["inst"].findITerm("CLK"), block.findBTerm("tck").getNet())
    print(f"clocked {chain['cells'][k]['name']} of chain 8 from tck")


def sync_end(block):
    chains = traced_chains(block)
    candidates = []
    for chain in chains:
        for k, cell in enumerate(chain["cells"][:-1]):
            match = checker.SYNC_STAGE.match(cell["name"])
            if match and match.group(2) == "meta" and cell["kind"] == "flop" and k > 0:
                candidates.append((chain, k, cell))
    if not candidates:
        fail("no synchronizer first stage sits inside a chain")

    # prefer a target chain whose last flop shares the stage's clock
    chain, k, cell = candidates[0]
    target = next((c for c in chains if c["cells"][-1]["domain"] == cell["domain"]), chains[0])
    feed = chain["links"][k].getNet()
    move(chain["links"][k + 1], feed)
    end = target["links"][-1]
    last_net = end.getNet()
    move(end, output_net(cell))
    move(chain["links"][k], last_net)
    print(f"moved {cell['name']} to the end of chain {target['index']}")


def scan_enable(block):
    flop = next(inst for inst in block.getInsts() if checker.scan_flop(inst))
    enable = flop.findITerm("SE")
    inverter = odb.dbInst_create(block, block.getDataBase().findMaster("INVx2_ASAP7_75t_L"), "bad_enable_inverter")
    inverted = odb.dbNet_create(block, "bad_enable_inverted")
    inverter.findITerm("A").connect(enable.getNet())
    inverter.findITerm("Y").connect(inverted)
    move(enable, inverted)
    print(f"inverted the scan enable of {checker.clean(flop.getName())}")


# ----------------------------------------------------------------------------
# Pin, Vt and area faults
# ----------------------------------------------------------------------------
def pin_shape(block, name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        fail(f"pin {name} is not placed")
    pin = bterm.getBPins()[0]
    shape = pin.getBoxes()[0]
    return bterm, pin, shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def replace_pin(bterm, pin, layer, rect):
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *rect)
    pin.setPlacementStatus("PLACED")


def pin_side(block):
    bterm, pin, layer, rect = pin_shape(block, "scan_in[0]")
    top = block.getDieArea().yMax()
    depth = rect[3] - rect[1]
    replace_pin(bterm, pin, layer, (rect[0], top - depth, rect[2], top))
    print("moved scan_in[0] to the north edge")


def pin_order(block):
    first = pin_shape(block, "gw_order_data[127]")
    second = pin_shape(block, "gw_order_data[0]")
    replace_pin(first[0], first[1], second[2], second[3])
    replace_pin(second[0], second[1], first[2], first[3])
    print("swapped gw_order_data[127] and gw_order_data[0]")


def slvt(block):
    db = block.getDataBase()
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    goal = int(0.3 * len(cells))
    swapped = 0
    for inst in cells:
        name = inst.getMaster().getName()
        if swapped >= goal or not name.endswith("_ASAP7_75t_L"):
            continue
        twin = db.findMaster(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    if swapped < goal:
        fail(f"only {swapped} of {goal} cells have an SLVT twin")
    print(f"swapped {swapped} of {len(cells)} cells to SLVT")


def utilization(block):
    master = block.getDataBase().findMaster("BUFx24_ASAP7_75t_L")
    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    extra = 0.2 * (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    count = int(extra / (master.getWidth() * master.getHeight())) + 1
    for k in range(count):
        odb.dbInst_create(block, master, f"extra_buffer_{k}")
    print(f"added {count} unplaced {master.getName()}, {extra / units / units:.0f} um2")


def main():
    parser = argparse.ArgumentParser(description="copy a database or chain plan with one planted fault")
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--db", help="database to copy")
    parser.add_argument("--chains", help="chain plan to copy (plan case)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.case in ("plan", "plan_count"):
        plan = json.loads(Path(args.chains).read_text())
        if args.case == "plan":
            cells = plan["chains"][2]["cells"]
            cells[10], cells[11] = cells[11], cells[10]
            print(f"swapped {cells[11]} and {cells[10]} in the plan of chain 2")
        else:
            plan["chains"][4]["length"] += 1
            print(f"raised the planned length of chain 4 to {plan['chains'][4]['length']}")
        Path(args.out).write_text(json.dumps(plan, indent=1) + "\n")
        return

    db = odb.read_db(odb.dbDatabase.create(), args.db)
    if db is None or db.getChip() is None:
        fail(f"cannot read {args.db}")
    block = db.getChip().getBlock()
    globals()[args.case](block)
    odb.write_db(db, args.out)


if __name__ == "__main__":
    main()
