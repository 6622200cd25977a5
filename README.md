# Goosefish-STE

Goosefish-STE is the stop-order trigger engine of one traded contract in a
futures-exchange matching chip. Resting stop orders sit in a buy and a sell
price ladder of 768 ticks each, linked through a 1,024-entry order store. Each
trade print from the matcher is swept against the ladders, and every crossed
stop is elected back to the matcher in price and time priority, with cascade
control that halts at a price band or an election count. The block is
implemented flat in ASAP7 at 830.08 MHz (1,205 ps) with ten SRAM macros,
muxed-D scan, March C- MBIST and an IEEE 1149.1 TAP.

![Routed layout](doc/pictures/ste_routed.png)

The picture shows the routed design of run R05 (105.3 x 210.6 um die), drawn
by flow/picture.tcl: the order-store column at the east edge, the level tables
along the north and south edges, the gateway and matcher pins on the west edge
and the APB, TAP and scan pins on the south edge, under the power straps.

## Status

Run R07 (`make signoff` from a clean checkout of commit 71b4954, 14 threads)
passed 27 checks and failed only `ir`, on a stale pending row: its drop was
VDD 1.38% and VSS 1.42% against 2.4%. The row is removed at commit 9e77fd1,
and a sign-off run with it removed has not been completed, so the design is
not yet signed off. R07 figures: setup +8.8 ps (capture, SS), hold +7.4 ps
(FF), clock slew 59.1 ps, power 50.1 mW, utilization 57.0%, 0 router
markers, ECO stage 0 changes. The table below still gives run R05.

The targets are compared with the measured results in the following table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Print to first election | 8 cycles | 7 cycles | `signoff` bench, worst over all runs |
| Stop interval within a level | 1 cycle | 1 cycle | as above |
| Level step | 4 cycles | 3 cycles | as above |
| MBIST run, TAP start to all passed | 20,000 cycles | 5,511 cycles | as above |
| Line and branch coverage | 90% each | 99.7% and 99.0%, no exclusions | `signoff` coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | `signoff` mutants |
| Synthesized instances | 50,000 planned, 100,000 locked ceiling | 52,269 (10 macros included) | synthesis report |
| Slack, four modes, SS/TT/FF | not negative | setup +73.3 ps, hold +1.4 ps | `signoff` slack |
| Clock-pin slew, port-register skew | 60 ps, 5% of the period | 47.6 ps, 11.2 ps | `signoff` clocks |
| Core utilization | 52% at the outline | 52.0% at the outline, 53.2% routed | `signoff` placement |
| SLVT share | at most 25% of cells | 0.42% (223 of 52,756) | flow/check_floorplan.py |
| Scan chains | 12, lengths within 1% | 12 chains of 454 to 456 flops (0.44%), 2 lockup latches | flow/check_floorplan.py, `make scan-sim` |
| Power, MBIST run (workload) | recorded | 48.21 mW | `signoff` power |
| Power, sustained cascade | recorded | 47.78 mW, below the MBIST run | `make power-compare` |
| Static IR drop | 2.4% | VDD 2.65%, VSS 2.30% | `signoff` ir |
| Routing | no marker | 0 markers, 351,542 um of wire | `signoff` routing |

The window size follows the sizing rule of the specification. The first
synthesis counted 64,904 cells at 1,024 ticks, and the RTL of commit 3cc8fc3
gave 58,660 at 1,024 and 52,269 at 768, so `WINDOW_TICKS` is 768 (runs R01 and
R02).

### RTL freeze

The RTL is frozen at commit 3412c5f. Synthesis gives 52,269 instances
(52,259 cells and 10 macros) at `WINDOW_TICKS` = 768, and 52% utilization
gives a die of 105.300 x 210.600 um and a core of 103.140 x 208.440 um. After
the freeze, an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

### Closed

- Specification (doc/plan.rst, doc/interface.rst) and the review table
  (doc/design_review.rst), with findings R10 and R11 covered by runs R04 and R05.
- Python transaction model with its own tests (model/).
- Full RTL at the chosen size, every unit and macro (rtl/).
- Self-checking testbench of eleven runs, with the four figures within their
  goals, 99.7% line and 99.0% branch coverage, and mutants above their bars.
- Constraints of the four modes (constraints/).
- Floorplan generator, power grid, scan replacement and stitching, clock tree,
  routing, fill and GDS (flow/).
- The project's own checks: the scan shift simulation (`make scan-sim`), the
  four-state reset simulation (`make reset-x`), the database check of chains,
  SLVT share, utilization, pins and macros (flow/check_floorplan.py), and the
  bump list check. Each has a bad case that it is seen to fail on
  (`make scan-sim-bad`, `make reset-x-bad`, `make check-cases`).
- In run R05, every sign-off check but IR drop passed, among them slack,
  clocks, electrical, sdc, constrained, exceptions, crossings, structure,
  equiv, rtl, gatesim, power, routing, drc (49 of 242 windows) and lvs (by
  trace, since the kit has no LVS deck). runs/signoff.csv holds its figures.
- The misses of run R04 (unlisted format fields, a chain ending on a reset
  synchronizer, three M4 spacing markers at the store column) were mended in
  run R05.

### Open

- Static IR drop on VDD is 2.65% against 2.4%, at the top order-store macro,
  28 um east of the nearest VDD bump column (signoff/pending). The VDD bumps sit
  on alternate M9 straps, which leaves the east 38 um of the die without one.
  Bump rows centred on the die but off the M8 crossings gave 6.59% on the
  database of run R04, since the thin M9 then carries the current to the next
  via. A mesh whose crossings fall on a bump grid centred on the die is the
  next change to try.
- The worst hold slack is 1.4 ps at the fast corner. Flat timing at a top level
  has read a block's hold 4 to 6 ps worse than the block alone, so hold needs
  margin before integration.
- Two mutants survive, and no test at the ports is known to reach them. One
  corrupts the tail that the sell sweep reads ahead, which only a halt
  write-back of a crossed level stores, and the walk empties that level
  before any insert reads the tail. The other adds idle reads on a buy
  level-table bank, whose data no unit takes.
- The SRAM timing views are typical only, so every path through a macro and
  the macro power are estimates.
- The DRC deck ran on 49 of the die's 242 windows, as sign-off draws them.
- The scan shift simulation runs without delays, so it shows connectivity,
  order and polarity, not shift timing, which sign-off's shift mode covers.
  The reset simulation runs on the RTL with idle inputs.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with its slang front end, OpenROAD, Verilator, Icarus Verilog,
Python 3 and GNU make. Nothing else is fetched.

## Test command

    make test

This runs the model's tests, `signoff run signoff/ste.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
scan stitching and the constraint, macro and supply checks, the database check
of floorplan, pins and chains, and `signoff run --early` on the placed
database. CI runs it through .ci/run.

## Sign-off command

    make signoff FLOW_CPUS=0-7

This rebuilds the flow from the checkout to GDS, runs the project's own checks
(`make own-checks`) and then `signoff run signoff/ste.toml` in full. Run R05
took just under two hours for the flow on eight cores, more than half of it in
detailed routing, and 15 minutes for the sign-off run. That run was built by
`make flow-final` in a folder of its own from the synthesis of run R04, and
the own checks and the sign-off command were run on it one by one; one
`make signoff` from a clean checkout has not been run yet. `make power-compare` gives the power of the sustained cascade
beside that of the MBIST run, the sign-off workload.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `ste` |
| tb/ | self-checking testbench, SRAM models and the four-state reset simulation |
| model/ | Python transaction model and its tests |
| constraints/ | one SDC for each mode, with shared port budgets |
| flow/ | ORFS configuration, floorplan and bump generators, scan stitching, Tcl hooks, checks and the scan shift simulation |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, layout picture |
| runs/ | table of runs, a record of each run that decided something, and the recorded sign-off figures |
| tests/cases/ | generators of the bad inputs that the project's own checks must fail on |
