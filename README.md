# Goosefish-STE

Goosefish-STE is the stop-order trigger engine of one traded contract in a
futures-exchange matching chip. Resting stop orders sit in a buy and a sell
price ladder of 1,024 ticks each, linked through a 1,024-entry order store.
Each trade print from the matcher is swept against the ladders, and every
crossed stop is elected back to the matcher in price and time priority, with
cascade control that halts at a price band or an election count. The block
is implemented flat in ASAP7 at 830.08 MHz (1,205 ps) with twelve SRAM
macros, muxed-D scan, March C- MBIST and an IEEE 1149.1 TAP.

![Placed design](doc/pictures/ste_placed.png)

The picture shows the placed design of run R16 (113.94 x 227.88 um die),
drawn by flow/picture_placed.py without the supply mesh. Cells are coloured
by their top-level unit and the twelve macros are outlined and labelled. The
order-store column is at the east edge, four level tables along the north
edge and four along the south edge as facing pairs, the gateway and matcher
pins on the west edge and the APB, TAP and scan pins on the south edge.

## Status

This tree is release 2.0 in progress: the block at its planned size, sign-off
level `ste1024` (signoff/ste1024.toml with the locked
signoff/ste1024.limits.toml). Its layout is signed off (`SIGNOFF PASS`), and
it is not released. The figures below are from run R16
(runs/r16_port_faults.rst): the RTL of commit a02497f laid out in a clean
clone by the flow of commit 19c7802, its views committed at ac20ac0, the
own checks run on that build at ac20ac0 (the MBIST replays at 1f5e675), and
`signoff run signoff/ste1024.toml --record` at 8f27f1f, unless a row says
otherwise.

Releases 1.0 and 1.1 (level `ste`, 768 ticks, ten macros) are signed off and
stay buildable from their own commits, 05ebd82 and ed8b7e1 ("Building the
releases" below). Their records are runs/r10_release.rst and
runs/r12_release_1_1.rst.

The targets are compared with the measured figures in the following table.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Print to first election | 8 cycles | 7 cycles | `signoff` bench of R16's sign-off, worst over all 17 runs |
| Stop interval within a level | 1 cycle | 1 cycle | as above |
| Level step | 4 cycles | 3 cycles (`test=resets`) | as above |
| MBIST run, TAP start to all passed | 20,000 cycles | 5,544 cycles (`test=directed`; 5,312 in `test=mbist`) | as above |
| MBIST replay of the SVF on the final netlist | 20,000 cycles, all 12 macros pass | 5,113 cycles to done, 12 of 12 pass; two planted faults fail exactly those two | R16, `make mbist-replay mbist-replay-faults` |
| Line and branch coverage | 90% each | 99.7% and 99.0% | `signoff` coverage of R16's sign-off |
| Mutants caught | 85% and 70% | 28 of 30 (93.3%) and 18 of 20 (90%) | `signoff` mutants of R16's sign-off |
| Synthesized cells | 100,000 locked ceiling, about 50,000 planned | 65,743 in R16's synthesis, 65,731 in sign-off's | synthesis report, `signoff` size |
| Outline | 2:1, 52% of the first netlist with scan | 113.94 x 227.88 um (25,965 um2), 52.0% for R13's netlist, 52.8% for R16's | flow/floorplan.py |
| Setup slack at placement | +100 ps at SS in func before detailed routing | not met: +85.9 ps (all modes merged in the flow SDC, slow corner, derated), on a func path from `mt_elect_ready` | R16, 3_ste_placed_timing.rpt |
| Scan chains | 12, lengths within 1% | 554 and 555 flops (0.18%), 2 lockup latches; all 12 shifted through | R16, final-check and `make scan-sim` |
| SLVT share | at most 25% of cells | 246 of 69,498 cells (0.35%) in the routed database | R16, final-check |
| Utilization of the routed core | none | 55.1% (cells and macros over the core) | R16, `signoff` placement |
| Setup and hold slack, four modes, SS, TT and FF | not negative | setup +36.0 ps (capture, SS), hold +11.8 ps (func and mbist, FF) | R16, `signoff` slack |
| Static IR drop | 2.4% a rail | VDD 1.61%, VSS 1.32%, MBIST workload, 58.70 mW (on R14 the cascade drew 57.52 mW, the MBIST run 58.73) | R16, `signoff` ir; R14, `make power-compare` |
| DRC and LVS | clean | 0 violations; 0 shorts, 0 opens | R16, `signoff` drc and lvs |
| Macro observability in test | below 1% | 0.30% of cells reach only macro inputs, 0% are fed only by macro outputs | R16, `make macro-cones` |
| Liberty models against flat timing | no arc optimistic | within +0.4 ps with derates at SS, TT and FF (limit +1 ps) | R16, `make check-liberty-model` |
| Sign-off of the routed layout | `SIGNOFF PASS` | `SIGNOFF PASS`: 30 checks passed; frozen, antenna, levels not applicable; record wrote the `ste1024` rows of runs/signoff.csv | R16, `signoff run signoff/ste1024.toml --record` |

### Closed

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes (doc/integration.rst) and test protocol (doc/test_protocol.rst),
  written for 1,024 ticks, twelve macros and the 26-bit `MBIST_STATUS`. The
  specification states the offset code of the level index (section 5.2).
- The review table (doc/design_review.rst), with findings D1 to D6 of the
  review of the derivative plan added.
- RTL at `WINDOW_TICKS` = 1,024 by default, so that the bench, coverage,
  mutants, equivalence and the flow see one size. The RTL fixes of the
  derivative: the walk's remaining count and its zero tests kept in
  registers, the level-table address and bank decode chosen by flip-flops,
  the insert's level word written in the acknowledge step, one copy of the
  cancel's handle for each order-store macro, and the reclaim scan's group
  picked by an index. The worst placed path went from +34.7 ps (R13) to
  +121.5 ps (R14).
- Python model (64 tests) and the self-checking bench at 1,024 ticks. The
  bench stops at once when the window in the `ID` register differs from its
  own, works out the MBIST fault mask from the macro names, and has directed
  cases at levels 0 and 1,023, beyond both edges and in each of the four
  banks of each side.
- The SVF writer and replay and the scan capture check take the macro count
  and the status length from the netlist.
- Floorplan generator with a fixed west channel of at least 14 um and the
  south pins placed by the die alone. The outline was sized from the first
  synthesis and the bump check run on it before it was frozen (run R13).
- Run R16, the layout of the mended RTL: routed with no router violation,
  the ECO stage found nothing to repair, and `signoff run
  signoff/ste1024.toml --record` gave `SIGNOFF PASS` (30 checks passed,
  among them timing in all four modes at three corners, clocks, electrical,
  DRC, LVS, IR drop, power, crossings, equivalence, gate simulation of the
  final netlist, rebuilt, the project faults). Every own check of
  `make own-checks` passed on it: scan shift through all 12 chains, the scan
  capture check on all 12 macros, the STIL replay, the SVF replay on the
  final netlist with its fault and wrong-code cases, the reset simulation of
  the synthesized netlist with its three bad cases, the Liberty check at
  SS, TT and FF with its bad cases, the bump check, the macro observability
  check and the final database check.
- The ECO stage repairs slew and load with margins of 5% (commit 19c7802).
  With 10%, it buffered a 101-pin net at 91% of the slew limit on R16's
  routed layout, and its reroute ended with 70 router markers; the scripts
  of that stage are the same but for the two margins.
- The views of R16's final database are committed under views/ (commit
  ac20ac0), and sign-off's `rebuilt` passes with them.
- Liberty models whose data inputs are timed with the sign-off driver, with
  its lumped delay taken back out of the setup and hold arcs. `make
  check-liberty-model` passes at SS, TT and FF on R16's database, within
  +0.4 ps with derates, and its bad cases are caught.
- Flow stages kept by a sha1 of their inputs, so that a new checkout does
  not rebuild a layout whose inputs did not change.
- Four faults at the ports mended in the RTL of commit a02497f, each with a
  bench case that fails on the RTL before it (commit 7750315). After resets
  in which `presetn` falls no later than `rst_n` rises, at their minimum
  lengths, no register access is performed that the APB did not make,
  because `presetn` also enters a synchronizer of `clk` that holds off the
  core's accesses. The instruction, `SCAN_MODE` and `MBIST_RUN` update on
  the falling `tck` edge. `MBIST_STATUS` loads its pass and fail bits once,
  at the rise of the synchronized done, and reports done only with a bit
  for every macro. A band or count limit reached as the quiet time ends
  halts the cascade and keeps it open.
- The four-state reset simulation reads `ELECT_LIMIT` over APB after
  resets at their minimum lengths, and has a power-up with a write of
  `ELECT_LIMIT` pending in the bridge. Both fail on the netlist of the RTL
  before commit a02497f and pass on the new one.
- The documents give the quiet time's margin of four cycles over the
  matcher's round trip, the watermark of a side with nothing pending
  during a halt, which prints open a cascade, transfers at the edge at
  which `rst_n` acts, a stopped `pclk`, and slower `pclk` and `tck`.

### Open

- Release 2.0 is not released. The release run, one `make signoff
  FLOW_CPUS=0-7 SIGNOFF_ARGS=--record` of the release commit in a clean
  checkout with build/ linked to an empty folder, followed by `signoff run
  signoff/ste1024.toml --release`, has not been made. It takes about two
  and a half hours on eight cores. Run R16 was laid out at the same eight
  threads, and `signoff run signoff/ste1024.toml --release` passed on its
  build at commit 2760d62 (31 checks, record and the release fault among
  them), but its steps ran at several commits (see Status), so it is not
  that run. Run R15 repeated R14's databases bit for bit from a clean clone
  at a fixed thread count (runs/r15_clean_clone.rst).
- Placement of R16 missed the plan's +100 ps of setup slack before
  detailed routing (specification, section 9.3) with +85.9 ps, on a func
  path from `mt_elect_ready` through eleven cells into the cascade's quiet
  timer, whose RTL did not change. The run was routed because global
  routing had no overflow and +20.1 ps after repair (R14: +23.6 ps); the
  routed layout signs off with +36.0 ps of setup slack.
- The four-state reset simulation on the RTL (`make reset-x`) cannot run:
  Icarus Verilog 13 stops while elaborating rtl/ste_walk.sv (lines 132 to
  135, variable-indexed part-selects of a packed two-dimensional port),
  exit 6. `make signoff` runs the same testbench on the synthesized netlist
  (`make reset-x-gates`), with its idle and stale-write power-ups and its
  three bad cases.
- The flow's merged constraints leave `scan_en` free, so repair after the
  clock tree spent itself on `scan_en` paths into scan-enable pins that no
  sign-off mode times (R16, -168.3 ps before repair with its margin, 6,320
  hold buffers).
- The worst setup path of R16 in capture (+36.0 ps) runs from the insert
  unit's original handle register through the free map's 1,024-to-1 probe
  into an order-store wrapper's observe register, not through the
  per-macro copies of the handle. In func the worst (+54.8 ps) runs from
  the insert unit's level register into a sweep's occupancy bits.
- The die area is not yet a goal of the lock. The outline above is the one
  frozen with the netlist.
- Four mutants survive. Two are in the SRAM wrappers' observe logic, which
  reaches the ports only through scan. One corrupts the tail of a sell
  read-ahead write-back that no reachable operation reads (review table,
  P3). The fourth adds level-table reads for the insert on idle cycles,
  whose data no unit takes.
- The level word of an accepted insert is written in the acknowledge step,
  one cycle after the commit, where the plan writes it in the commit cycle
  (review finding R1). The occupancy bit is still set at the commit, and no
  other unit reaches the level tables before the insert's sequence ends.
  That rests on the bench and on k-induction proofs of the walk, the sweep's
  port select and the insert's write timing, which were run on the unit
  modules and are not part of the repository. No equivalence proof of the
  whole engine against release 1.1's was made.
- The cell count stands 31% above the planned 50,000 instances (65,743),
  below the locked ceiling.
- The Liberty models' input arcs hold exactly the chip's 5% derates. A chip
  that derates otherwise must write the models again. No check shows that
  a chip derates the instance and sets no check derate on it.
- No ATPG pattern set and no fault coverage figure, since no pattern
  generator is installed. The replays and gate simulations run without
  delays. The SRAM timing views are typical only.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with its slang front end, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, Python 3 and GNU make. Nothing else is fetched.

## Test command

    make test

This runs the model's tests, `signoff run signoff/ste1024.toml --only
lock,design,bench,coverage,mutants`, the flow of `ste1024` through global
placement with scan stitching, the constraint, macro and supply checks, the
database check of floorplan, pins and chains, and `signoff run --early` on
the placed database. CI runs it through .ci/run, which passed on commit
77eacee in 17 minutes.

## Sign-off, views and release

    make signoff FLOW_CPUS=0-7 SIGNOFF_ARGS=--record
    signoff run signoff/ste1024.toml --release --out build/signoff/release

`make signoff` runs the flow from synthesis to the ECO stage on the routed
database, writes the hand-off views from a parasitics-only sign-off run,
then runs `signoff run signoff/ste1024.toml` and the project's own checks
(`make own-checks`) side by side, and the run report (`make run-report`:
worst paths, placed and routed pictures, drop maps). The flow repeats
exactly only at the same thread count, which `FLOW_CPUS` sets (eight for
run R16).

`make views` writes the hand-off views into build/views from the final
database and sign-off's parasitics, as given in the following table.

| View | File in build/views | Committed |
|---|---|---|
| GDS with fill | ste.gds | no |
| Netlist for simulation and equivalence | ste.v | no |
| Netlist with taps, fill and spares, for LVS at the top | ste_lvs.v | no |
| LEF abstract (M1 to M7 blocked, supply pins on the M8 and M9 straps) | ste.lef | views/ste.lef |
| Liberty timing model, func mode, slow, typical and fast | ste_func_ss.lib, ste_func_tt.lib, ste_func_ff.lib | views/ |
| SPEF, slow and fast (sign-off's extraction) | ste_ss.spef, ste_ff.spef | no |
| SDC of each mode with resolved values | ste_func.sdc, ste_shift.sdc, ste_capture.sdc, ste_mbist.sdc | views/ |

Each committed view carries a header naming its generator and the last
commit of the design and flow that it was made from, and sign-off's
`rebuilt` check compares it with the one just built. doc/integration.rst
tells how to use them, and doc/test_protocol.rst gives the scan and MBIST
protocols.

## Building the releases

| Release | Level | Commit | Command in a clean checkout of that commit |
|---|---|---|---|
| 1.0 | `ste`, 768 ticks, 10 macros | 05ebd82 | `make signoff FLOW_CPUS=0-13` |
| 1.1 | `ste`, 768 ticks, 10 macros | ed8b7e1 | `make signoff FLOW_CPUS=0-13` (rebuilds 1.0's database first) |
| 2.0 | `ste1024`, 1,024 ticks, 12 macros | this tree, not yet released | `make signoff FLOW_CPUS=0-7` |

Each command is followed by `signoff run signoff/NAME.toml --release` with
that release's configuration (signoff/ste.toml for 1.0 and 1.1).

Release 1.1 is release 1.0's routed layout with a metal-only patch on spare
cells. Its patch scripts are kept in flow/release_1_1/ (patch.tcl and
patch_cones.py, as they were at commit ed8b7e1). They run only at commit
ed8b7e1, from its flow/patch.tcl and flow/patch_cones.py in its `make
signoff`; no target of this tree runs them. The layout of 2.0 is a new run
from synthesis and needs no patch.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `ste` |
| tb/ | self-checking testbench, SRAM models and the four-state reset simulation |
| model/ | Python transaction model and its tests |
| constraints/ | one SDC for each mode, with shared port budgets |
| flow/ | ORFS configuration, floorplan and bump generators, scan stitching, Tcl hooks, ECO stage, views, checks, scan and MBIST replays; release 1.1's patch scripts in flow/release_1_1/, run by no target |
| signoff/ | sign-off configuration, the locked limits (ste1024 and the kept ste copy) and the pending list |
| views/ | committed LEF, Liberty and SDC views |
| doc/ | specification, interface, integration notes, test protocol, review table, pictures |
| runs/ | table of runs, a record of each run that decided something, and the recorded sign-off figures |
| tests/cases/ | generators of the bad inputs that the project's own checks must fail on |
| tests/faults/ | patches that sign-off's `faults` check plants |
