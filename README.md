# Goosefish-STE

Goosefish-STE is the stop-order trigger engine of one traded contract in a
futures-exchange matching chip. Resting stop orders sit in a buy and a sell
price ladder of 768 ticks each, linked through a 1,024-entry order store. Each
trade print from the matcher is swept against the ladders, and every crossed
stop is elected back to the matcher in price and time priority, with cascade
control that halts at a price band or an election count. The block is
implemented flat in ASAP7 at 830.08 MHz (1,205 ps) with ten SRAM macros,
muxed-D scan, March C- MBIST and an IEEE 1149.1 TAP.

![Placed layout](doc/pictures/ste_placed.png)

The picture shows the placed design of run R03 (105.3 x 210.6 um die): the order-store column at the
east edge, the buy level tables along the north edge and the sell level tables
along the south edge, with the power mesh drawn over the cells.

## Status

The design is at the trial-netlist stage. It is placed, not routed, and it is
not signed off. The figures below come from commit 4e090a5 (RTL of commit 3412c5f, testbench of 4e090a5) unless a row says
otherwise.

The targets are compared with the measured results in the following table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Print to first election | 8 cycles | 7 cycles | `signoff --only bench`, worst over all runs |
| Stop interval within a level | 1 cycle | 1 cycle | as above |
| Level step | 4 cycles | 3 cycles | as above |
| MBIST run, TAP start to all passed | 20,000 cycles | 5,511 cycles (5,311 in the mbist run) | as above |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | `signoff --only mutants` |
| Synthesized instances | 50,000 planned, 100,000 locked ceiling | 52,269 (10 macros included) | synthesis report, run R03 |
| Core utilization at the outline | 52% | 52.0% at the outline, 51.7% placed | flow/check_floorplan.py, run R03 |
| Placed setup slack, slow corner | -60 ps or better | +128.1 ps, TNS 0 | flow/report_placed.tcl, run R03 |
| Constraints of the four modes | `signoff --early` passes | SIGNOFF PARTIAL, nothing failing | run R03 |
| Scan chain lengths within 1% | 12 chains | not stitched yet | |
| SLVT share | at most 25% of cells | 0 of 50,739 placed cells (one-off query, no script yet) | |
| Timing in every mode, both corners | no negative slack | not run yet | |
| Static IR drop | 2.4% at the workload's power | not run yet | |

The window size follows the sizing rule of the specification. The first
synthesis counted 64,904 cells at 1,024 ticks, and the RTL of commit 3cc8fc3
gave 58,660 at 1,024 and 52,269 at 768, so `WINDOW_TICKS` is 768 (runs R01 and
R02).

### Closed

- Specification (doc/plan.rst, doc/interface.rst) and the review table
  (doc/design_review.rst).
- Python transaction model with its own tests (model/).
- Full RTL at the chosen size, every unit and macro (rtl/).
- Self-checking testbench of eleven runs that pass on the RTL, with the four
  figures within their goals (tb/ste_tb.sv).
- Mutation testing in CI, above its bars.
- Constraints of the four modes (constraints/), passing `signoff run --early`.
- Floorplan generator, power grid, scan flop replacement and placement
  (flow/).

### Open

- Two mutants survive, and no test at the ports is known to reach them. One
  corrupts the tail that the sell sweep reads ahead, which only a halt
  write-back of a crossed level stores, and the walk empties that level
  before any insert reads the tail. The other adds idle reads on a buy
  level-table bank, whose data no unit takes.
- Scan stitching, the clock tree, routing, GDS and the full sign-off in every
  mode have not been run.
- The scan shift simulation (review finding R10), the four-state reset
  simulation and the SLVT-share script are not written yet.
- Gate-level simulation, coverage, equivalence and IR drop have not been run.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with its slang front end, OpenROAD, Verilator, Icarus Verilog,
Python 3 and GNU make. Nothing else is fetched.

## Test command

    make test

This runs the model's tests, `signoff run signoff/ste.toml --only
lock,design,bench,mutants`, the flow through global placement with the
constraint, macro and supply checks, the floorplan check, and `signoff run
--early` on the placed database. It took 21 minutes on this machine for
commit b09607a, against an aim of 20. CI runs it through .ci/run.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `ste` |
| tb/ | self-checking testbench |
| model/ | Python transaction model and its tests |
| constraints/ | one SDC for each mode, with shared port budgets |
| flow/ | ORFS configuration, floorplan generator, Tcl hooks and checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, layout picture |
| runs/ | table of runs and a record of each run that decided something |
