# Goosefish-STE

Goosefish-STE is the stop-order trigger engine of one traded contract in a
futures-exchange matching chip. Resting stop orders sit in a buy and a sell
price ladder of 768 ticks each, linked through a 1,024-entry order store. Each
trade print from the matcher is swept against the ladders, and every crossed
stop is elected back to the matcher in price and time priority, with cascade
control that halts at a price band or an election count. The block is
implemented flat in ASAP7 at 830.08 MHz (1,205 ps) with ten SRAM macros,
muxed-D scan, March C- MBIST and an IEEE 1149.1 TAP.

![Placed design](doc/pictures/ste_placed.png)

The picture shows the placed design of run R08, which run R10 repeated (105.3 x 210.6 um die), drawn
by flow/picture_placed.py without the supply mesh. Cells are coloured by their
top-level unit and the ten macros are outlined and labelled. The order-store
column is at the east edge, the level tables along the north and south edges,
the gateway and matcher pins on the west edge and the APB, TAP and scan pins
on the south edge. The routed picture and the static drop maps are in the run
record (runs/r08_closing.rst).

## Status

Release 1.0 is commit 05ebd82, the design of run R08 (commit 549d02e,
`SIGNOFF PASS` from a clean checkout). Run R10 rebuilt it on a new machine:
`make signoff FLOW_CPUS=0-13` from a clean checkout of baa4d3f, with build/
linked to an empty folder, repeated every stage database and every recorded
figure of R08 (sign-off's `record` check, 23 of 23), and failed two checks,
`design` (a bench checker bound inside the design) and `rebuilt` (the views
were built only after sign-off). Commit 05ebd82 fixes both and changes no
input of the flow. The same checkout, brought forward to it, then built the
views, ran the project's own checks and ran `signoff run signoff/ste.toml
--release`, which ended in `SIGNOFF PASS` (31 checks passed; frozen, antenna and
levels not applicable). The record is runs/r10_release.rst;
R08's is runs/r08_closing.rst. signoff/pending is empty.

The targets are compared with the release run in the following table. Each
figure is from run R10 (flow from a clean checkout of commit baa4d3f, release
sign-off at 05ebd82), whose figures equal run R08's, unless its source says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Print to first election | 8 cycles | 7 cycles | `signoff` bench, worst over all runs |
| Stop interval within a level | 1 cycle | 1 cycle | as above |
| Level step | 4 cycles | 2 cycles | as above |
| MBIST run, TAP start to all passed | 20,000 cycles | 5,311 cycles (5,130 in the SVF replay on the routed netlist) | as above, `make mbist-replay` |
| Line and branch coverage | 90% each | 99.7% and 99.0%, no exclusions | `signoff` coverage |
| Mutants caught | 85% and 70% | 28 of 30 (93.3%) and 18 of 20 (90%) | `signoff` mutants |
| Synthesized cells | 100,000 locked ceiling | 57,015 (5,998 registers) | `signoff` size |
| Die area | 22,177 um2 | 22,176 um2 (105.3 x 210.6 um, frozen) | `signoff` goals |
| Slack, four modes, SS/TT/FF | not negative | setup +11.4 ps (capture, SS), +48.5 ps (func, SS), hold +7.6 ps (FF) | `signoff` slack |
| Clock-pin slew, port-register skew | 60 ps, 5% of the period | 51.8 ps, 26.2 ps | `signoff` clocks |
| Core utilization | 52% at the outline | 52.0% for the frozen netlist, 54.1% with scan at the floorplan, 57.0% routed | flow/check_floorplan.py |
| SLVT share | at most 25% of cells | 0.37% (229 of 62,102) | flow/check_floorplan.py |
| Scan chains | 12, lengths within 1% | 12 chains of 492 and 493 flops (0.20%), 2 lockup latches | flow/check_floorplan.py, `make scan-sim` |
| Macro observability in test | share below 1% | 0.43% unobservable, 0.00% uncontrollable (1.95% and 0.60% before the observe registers) | `make macro-cones` |
| Power, MBIST run (workload) | recorded | 50.10 mW, of which 36.23 mW macro power as sign-off counts it | `signoff` power |
| Power, sustained cascade | recorded | 49.15 mW, below the MBIST run | `make power-compare` |
| Static IR drop | 2.4% | VDD 1.38%, VSS 1.42% | `signoff` ir |
| Routing, DRC, LVS | no marker | 0 router markers, 0 DRC, LVS clean by trace; 383,024 um of wire | `signoff` routing, drc, lvs |
| Hand-off views | rebuilt equal | 8 of 8 equal (LEF, three Liberty models, four SDCs) | `signoff` rebuilt |
| Project faults | each caught | 6 of 6 | `signoff` faults (release run) |

Sign-off counts each macro at the specification's figure (1.6 mW for a
256x64, 1.0 mW for a 256x32) on top of its Liberty power, whose clock pin
alone gives about 2.2 mW at 830 MHz. The specification's figures alone give
12.4 mW for the ten macros, so the locked power figure is stricter than the
requirement, and it is kept so. The starting utilization of the frozen
netlist at the outline is 52.0%. The SRAM observe registers, scan, spares,
the clock tree and repair take it to 57.0% routed.

### Closed

- Specification (doc/plan.rst), interface (doc/interface.rst, with the
  outcome wherever requests meet on one address or resource), integration
  notes (doc/integration.rst) and test protocol (doc/test_protocol.rst).
- The review table (doc/design_review.rst), with the findings of the review
  of run R05 (L1 to L6) covered by run R08.
- Python transaction model with its own tests (model/), full RTL at the
  chosen size (rtl/), self-checking testbench with the four figures within
  their goals, coverage and mutants above their bars.
- Flow from RTL to GDS with the bump-aligned top grid, spare cell groups,
  one macro a clock leaf, and a scripted ECO stage on the routed database
  (flow/eco.tcl, 6_eco.rpt records every change, one in R08 and R10).
- `SIGNOFF PASS` from a clean checkout (run R08), with the figures of
  runs/signoff.csv, and the same figures and databases again from a clean
  checkout on a new machine (run R10).
- The project's own checks, each seen to fail on its bad case: the scan
  shift and capture simulations, the STIL and SVF replays, the four-state
  reset simulation, the database check of chains, lockup latches, SLVT
  share, utilization, pins and macros, the macro cone report, the bump list
  (`make bumps-check-bad`) and the LEF pin check. The Liberty read-back compares slacks within a
  tolerance and has no bad case.
- Hand-off views (`make views`) and the machine-readable protocols: STIL for
  scan, replayed through every chain with one capture, and SVF for MBIST,
  replayed on the routed netlist with every macro passing and exactly two
  planted macro faults failing.
- Six project faults under `[[fault]]` in signoff/ste.toml, each caught.

### Open

- Two mutants survive in the SRAM wrappers' observe logic (an XOR bit of
  the observe input in a 256x64 and in a 256x32 wrapper). The observe
  register reaches the ports only through a scan chain, which the RTL
  benches do not have. The gate-level capture case (`make scan-capture`)
  unloads every wrapper's observe register, but with one pattern, and no
  RTL test reaches these bits. A checker bound into the wrapper modules
  (commit baa4d3f) compared the test-mode read data with the fold and failed
  on a planted fault, but sign-off's mutant runs read a flattened netlist in
  which it has no place, and sign-off's `design` check fails a bench that
  reaches inside the design, so it was taken out (runs/r10_release.rst).
- Two older mutants survive. One corrupts the tail that the sell sweep reads
  ahead, which only a halt write-back of a crossed level stores, and the
  walk empties that level before any insert reads the tail. The other adds
  idle reads on a buy level-table bank, whose data no unit takes.
- Behaviours that the interface specification states but that a user may
  not expect: a halt clear in the same cycle as a new limit drops the halt,
  elections in the two cycles after a clear while not halted are counted in
  no cascade, and an ELECT_LIMIT lowered below the open cascade's count lets
  one more election through (doc/interface.rst, sections 5.5 and 6.2).
- No ATPG pattern set and no fault coverage figure are handed over, since no
  pattern generator is installed. The STIL holds protocol patterns only, and
  its capture unload is recorded by a replay of the same netlist, not
  predicted.
- The replays and gate simulations run without delays. A timing simulation
  of the MBIST replay with SDF from the final layout was tried and not run
  to the end: the kit's Verilog models cover RVT cells only (the netlist is
  almost all LVT), Icarus Verilog ignores their timing checks, and reading
  the SDF's interconnect section alone would take well over an hour. The
  timing of the MBIST run is sign-off's `mbist` mode.
- The slow-corner Liberty model, read back in a wrapper, agrees with flat
  timing of the block within 7.6 ps at the gateway and matcher inputs and
  within 10.0 ps at the acknowledgment and election outputs (underated, runs
  R09 and R10). The outputs differ by more than a few picoseconds, because the
  model's clock pin carries none of the wire load of the block's clock net.
- The release commit's own `make signoff` was not run end to end. The flow
  ran from a clean checkout of baa4d3f, whose flow inputs the release commit
  leaves unchanged, and the steps after the flow ran one by one at the
  release commit (runs/r10_release.rst).
- Margins are thin: hold +7.6 ps at the fast corner, and setup +11.4 ps in
  capture on the probe-handle paths into the order-store observe registers.
- The SRAM timing views are typical only, so every path through a macro and
  the macro power are estimates. The DRC deck ran on 49 of the die's 242
  windows, as sign-off draws them. The reset simulation runs on the RTL with
  idle inputs.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with its slang front end, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, Python 3 and GNU make. Nothing else is fetched.

## Test command

    make test

This runs the model's tests, `signoff run signoff/ste.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
scan stitching and the constraint, macro and supply checks, the database check
of floorplan, pins and chains, and `signoff run --early` on the placed
database. CI runs it through .ci/run (19 minutes at commit ed30d3c on this
machine).

## Sign-off, views and release

    make signoff FLOW_CPUS=0-13 SIGNOFF_ARGS=--record
    make views
    signoff run signoff/ste.toml --release --out build/signoff/release

`make signoff` rebuilds the flow from the checkout to GDS, runs the ECO stage
on the routed database, then runs `signoff run signoff/ste.toml` and the
project's own checks (`make own-checks`) side by side, and ends with the run
report (`make run-report`: worst paths, placed picture, drop maps). The flow
repeats exactly only at the same thread count, which `FLOW_CPUS` sets (14 for
every figure here). Run R08 took 2 h 45 min for all of it; in run R10 the
flow and sign-off took 2 h 47 min. The hand-off views are built inside the
target, before the full sign-off, from a parasitics-only sign-off run
(build/signoff/views-input), since sign-off's `rebuilt` check compares them.

`make views` writes the hand-off views into build/views from the ECO stage's
final database and sign-off's parasitics, as given in the following table.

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
commit of the design and flow that it was made from, and sign-off's `rebuilt`
check compares it with the one just built. `make check-lef` reads the LEF
back against the frozen pin plan (`make check-lef-bad` fails on two swapped
pins), and `make check-liberty-model` times the slow model in a wrapper
against flat timing of the block. doc/integration.rst tells how to use them,
and doc/test_protocol.rst gives the scan and MBIST protocols.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `ste` |
| tb/ | self-checking testbench, SRAM models and the four-state reset simulation |
| model/ | Python transaction model and its tests |
| constraints/ | one SDC for each mode, with shared port budgets |
| flow/ | ORFS configuration, floorplan and bump generators, scan stitching, Tcl hooks, ECO stage, views, checks, scan and MBIST replays |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| views/ | committed LEF, Liberty and SDC views |
| doc/ | specification, interface, integration notes, test protocol, review table, pictures |
| runs/ | table of runs, a record of each run that decided something, and the recorded sign-off figures |
| tests/cases/ | generators of the bad inputs that the project's own checks must fail on |
| tests/faults/ | patches that sign-off's `faults` check plants |
