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

The picture shows the placed design of run R08 (105.3 x 210.6 um die), which
runs R10 and R12 repeated, since release 1.1 keeps every cell of release 1.0
in place. It is drawn by flow/picture_placed.py without the supply mesh.
Cells are coloured by their top-level unit and the ten macros are outlined
and labelled. The order-store column is at the east edge, the level tables
along the north and south edges, the gateway and matcher pins on the west
edge and the APB, TAP and scan pins on the south edge. The routed picture and
the static drop maps of release 1.1 are in the run record
(runs/r12_release_1_1.rst).

## Status

Release 1.1 is commit ed8b7e1. It changes one rule of the cascade control: a
`HALT_CLEAR` write acts only if the block is halted when it arrives
(interface specification, section 5.5). In release 1.0 a clear that arrived
while the cascade ran could drop a band or count halt, skip the band
comparison due in the next cycle, or re-reference the cascade to a print
still in the pipeline, depending only on the phase of the register write.
Nothing else in the function changed. The change was made on metal and via
layers only: the patch stage joins a NOR2 and an inverter of one spare group
of release 1.0's routed database, so that the cascade reads `halt_clear &
halted` where it read `halt_clear`, and routes the touched nets again. No
cell of release 1.0 was moved, resized, swapped, added or removed, and the
clock tree is as it was.

Run R12 built release 1.1 in a clean clone with build/ linked to an empty
folder: release 1.0's final database from commit 05ebd82 (`make
base-final`, equal to run R10's by sha1), the patch stage, then `make signoff
FLOW_CPUS=0-13 SIGNOFF_ARGS=--record`, which ended in `SIGNOFF PASS` with
`frozen`, `equiv` and `rebuilt` passing, and `signoff run signoff/ste.toml
--release`, which ended in `SIGNOFF PASS` (32
checks passed, antenna and levels not applicable). The
record is runs/r12_release_1_1.rst, and run R11, the trial of the patch on a
copy of run R10's database, is in runs/r11_patch_trial.rst. signoff/pending
is empty.

Release 1.0 is commit 05ebd82, the design of runs R08 and R10
(runs/r10_release.rst). It stays buildable as it is (see "Sign-off, views
and release").

The targets are compared with the release run in the following table. Each
figure is from run R12 (release sign-off at commit ed8b7e1) unless its source
says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Print to first election | 8 cycles | 7 cycles | `signoff` bench, worst over all runs (every run gives 7) |
| Stop interval within a level | 1 cycle | 1 cycle | as above (every run gives 1) |
| Level step | 4 cycles | 3 cycles (`test=resets`; 2 in `test=workload`) | as above |
| MBIST run, TAP start to all passed | 20,000 cycles | 5,511 cycles (`test=directed`; 5,311 in `test=mbist`, 5,130 in the SVF replay on the routed netlist) | as above, `make mbist-replay` |
| `HALT_CLEAR` at every phase | no halt lost | 0 mismatches in 76 passes (`test=clear_phase`), RTL and both gate netlists | `signoff` bench and gatesim |
| Line and branch coverage | 90% each | 99.7% and 99.0%, no exclusions | `signoff` coverage |
| Mutants caught | 85% and 70% | 28 of 30 (93.3%) and 18 of 20 (90%) | `signoff` mutants |
| Synthesized cells | 100,000 locked ceiling | 57,427 for release 1.1's RTL (release 1.0's layout holds 57,015 and the two spares) | `signoff` size |
| Metal-only patch | base layers frozen | 0 cells added, removed, resized or moved, 2 spare cells joined, 30 nets rerouted | `signoff` frozen, 6_patch.rpt |
| Die area | 22,177 um2 | 22,176 um2 (105.3 x 210.6 um, frozen) | `signoff` goals |
| Slack, four modes, SS/TT/FF | not negative | setup +10.8 ps (capture, SS), +48.6 ps (func, SS), hold +7.6 ps (FF) | `signoff` slack |
| Clock-pin slew, port-register skew | 60 ps, 5% of the period | 51.8 ps, 26.5 ps | `signoff` clocks |
| Core utilization | 52% at the outline | 52.0% for release 1.0's netlist, 57.0% routed | flow/check_floorplan.py |
| SLVT share | at most 25% of cells | 0.37% (229 of 62,102) | flow/check_floorplan.py |
| Scan chains | 12, lengths within 1% | 12 chains of 492 and 493 flops (0.20%), 2 lockup latches | flow/check_floorplan.py, `make scan-sim` |
| Macro observability in test | share below 1% | 0.43% unobservable, 0.00% uncontrollable | `make macro-cones` (release 1.0's placement) |
| Power, MBIST run (workload) | recorded | 50.10 mW, of which 36.23 mW macro power as sign-off counts it | `signoff` power |
| Static IR drop | 2.4% | VDD 1.38%, VSS 1.42% | `signoff` ir |
| Routing, DRC, LVS | no marker | 0 router markers, 0 DRC, LVS clean by trace; 383,167 um of wire | `signoff` routing, drc, lvs |
| Liberty models | not optimistic | at most +0.05 ps against flat timing at every port, SS/TT/FF, setup and hold, underated | `make check-liberty-model` |
| Hand-off views | rebuilt equal | 8 of 8 equal (LEF, three Liberty models, four SDCs) | `signoff` rebuilt |
| Project faults | each caught | 6 of 6 | `signoff` faults (release run) |

Sign-off counts each macro at the specification's figure (1.6 mW for a
256x64, 1.0 mW for a 256x32) on top of its Liberty power, whose clock pin
alone gives about 2.2 mW at 830 MHz. The specification's figures alone give
12.4 mW for the ten macros, so the locked power figure is stricter than the
requirement, and it is kept so. The power of the sustained cascade
(`make power-compare`, 49.15 mW in run R10) was not measured again.

### Closed

- Specification (doc/plan.rst), interface (doc/interface.rst, with the
  outcome wherever requests meet on one address or resource, and the clear's
  rule of release 1.1 with its reason), integration notes
  (doc/integration.rst) and test protocol (doc/test_protocol.rst).
- The review table (doc/design_review.rst), with the findings of the review
  of run R05 (L1 to L6) covered by run R08, and those of the release 1.0
  check (P1 to P4) covered by run R12.
- Python transaction model with its own tests (model/), full RTL at the
  chosen size (rtl/), self-checking testbench with the four figures within
  their goals, coverage and mutants above their bars. `test=clear_phase`
  fails on release 1.0's RTL and passes on release 1.1's.
- Flow from RTL to GDS with the bump-aligned top grid, spare cell groups,
  one macro a clock leaf and an ECO stage (release 1.0), and the metal-only
  patch stage of release 1.1 (flow/patch.tcl), whose report lists the
  changed registers, the spares used and left, the nets touched and the
  slack before and after.
- `SIGNOFF PASS` for release 1.1 with `frozen` passing and with `--release`
  (run R12), and for release 1.0 (runs R08 and R10).
- The project's own checks, each seen to fail on its bad case: the scan
  shift and capture simulations, the STIL and SVF replays, the four-state
  reset simulation, the database check of chains, lockup latches, SLVT
  share, utilization, pins and macros, the macro cone report, the bump list,
  the LEF pin check and the Liberty read-back (`make check-liberty-model-bad`
  fails on an arc made 5 ps faster).
- Hand-off views (`make views`) built from release 1.1's database, and the
  machine-readable protocols: STIL for scan, replayed through every chain
  with one capture, and SVF for MBIST, replayed on the routed netlist with
  every macro passing and exactly two planted macro faults failing.
- Six project faults under `[[fault]]` in signoff/ste.toml, each caught.

### Open

- Two mutants survive in the SRAM wrappers' observe logic (an XOR bit of
  the observe input in a 256x64 and in a 256x32 wrapper). The observe
  register reaches the ports only through a scan chain, which the RTL
  benches do not have. The gate-level capture case (`make scan-capture`)
  unloads every wrapper's observe register, but with one pattern, and no
  RTL test reaches these bits. A checker bound into the wrapper modules was
  tried in release 1.0 and taken out, because sign-off's `design` check
  fails a bench that reaches inside the design (runs/r10_release.rst).
- Two older mutants survive. One corrupts the tail that the sell sweep reads
  ahead. `test=clear_phase` now writes such a level back in a count halt
  and inserts at it while halted, and the mutant still survives, because
  the tail is read as a pointer only by an accepted insert, and every
  insert at a written-back level is rejected as crossed (review table, P3).
  The other adds idle reads on a buy level-table bank, whose data no unit
  takes.
- Behaviours that the interface specification states but that a user may
  not expect: a clear that arrives one cycle after a new limit finds the
  block halted and lowers that halt after one cycle (software that writes
  `HALT_CLEAR` only after reading a halt never meets it), and an
  ELECT_LIMIT lowered below the open cascade's count lets one more election
  through (doc/interface.rst, sections 5.5 and 6.2).
- The Liberty models committed under views/ are release 1.1's, whose input
  setup and hold arcs take no derate at the chip. With the chip's derates,
  input setup reads up to 35.5 ps and input hold up to 16.7 ps optimistic
  against a derated flat run of the block in run R12, and the check now
  fails them at every corner. The views flow writes those arcs with the
  block's own derates, and `make check-liberty-model` judges the models with
  the func mode's derates and without them. Models written so from run R12's
  database and parasitics are optimistic by less than 0.05 ps at every port
  and corner, with derates and without. With derates they are at most 6.4 ps
  pessimistic (input hold, SS), and without them up to 35.7 ps (input setup,
  SS). The chip applies its own 5% derates to the block's instance as to any
  cell and sets no check or instance derate on it (Goosefish-STE integration
  notes, section 5.3). The committed models are replaced when the views are
  rebuilt for the new layout.
- The two spare cells lie in group 0, 34 um from the middle of the pins they
  join, because no group was placed nearer (the south level-table macros
  and their halos fill the area). Their paths have over 200 ps of slack.
- No ATPG pattern set and no fault coverage figure are handed over, since no
  pattern generator is installed. The STIL holds protocol patterns only, and
  its capture unload is recorded by a replay of the same netlist, not
  predicted.
- The replays and gate simulations run without delays. A timing simulation
  of the MBIST replay with SDF was not run (runs/r10_release.rst gives why).
  The timing of the MBIST run is sign-off's `mbist` mode.
- Run R12 ran `make base-final` at commit 687bf94, the patch stage at
  ffa769e and `make signoff` at b85bc68, in one checkout brought forward
  between them. The base stage is pinned to commit 05ebd82 and the patch
  stage by a sha1 stamp of its inputs, and both were found built, so no
  stage ran twice, but the release commit's `make signoff` did not start
  from an empty build folder.
- In run R12's `make signoff` the SVF replay and its bad cases read release
  1.0's netlist (flow/mbist.mk named the old variant). Commit ed8b7e1 fixes
  it, and the replays were run again on the patched netlist (runs/
  r12_release_1_1.rst).
- Margins are thin: hold +7.6 ps at the fast corner, and setup +10.8 ps in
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
lock,design,bench,coverage,mutants` on release 1.1's RTL, release 1.0's flow
through global placement with scan stitching (extracted from commit 05ebd82)
and the constraint, macro and supply checks, the database check of
floorplan, pins and chains, and `signoff run --early` on the placed
database. CI runs it through .ci/run (19 minutes at commit ffa769e on this machine).

## Sign-off, views and release

    make signoff FLOW_CPUS=0-13 SIGNOFF_ARGS=--record
    signoff run signoff/ste.toml --release --out build/signoff/release

`make signoff` builds release 1.1 in the following order.

1. `make base-final` extracts commit 05ebd82 into build/release-1.0/source
   and runs that commit's own flow (`make flow-eco`) to release 1.0's final
   database. A stamp holds the commit, so the stage is redone only when the
   commit named in flow/flow.mk changes. It takes about 2 h 20 min at 14
   threads.
2. `make flow-synth` synthesizes release 1.1's RTL with the same scripts
   (build/synth), for sign-off's `equiv` check.
3. `make flow-patch` compares every register of each changed RTL module with
   release 1.0's (flow/patch_cones.py), joins the spare cells on release
   1.0's routed database (flow/patch.tcl), routes the touched nets
   incrementally and writes the ORFS variant `patch` with its GDS. A sha1
   stamp of the RTL, the patch scripts and the base commit decides when it is
   redone.
4. A parasitics-only sign-off and `make views` build the hand-off views.
5. `signoff run signoff/ste.toml` and the project's own checks
   (`make own-checks`) run side by side, and the run report follows
   (`make run-report`: worst paths, placed picture, drop maps).

The flow repeats exactly only at the same thread count, which `FLOW_CPUS`
sets (14 for every figure here). Release 1.0 is built as it was released
with `git checkout 05ebd82 && make signoff FLOW_CPUS=0-13`, or, as the start
of release 1.1, with `make base-final`.

`make views` writes the hand-off views into build/views from the patch stage's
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
| flow/ | ORFS configuration, floorplan and bump generators, scan stitching, Tcl hooks, ECO stage (release 1.0), patch stage (release 1.1), views, checks, scan and MBIST replays |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| views/ | committed LEF, Liberty and SDC views |
| doc/ | specification, interface, integration notes, test protocol, review table, pictures |
| runs/ | table of runs, a record of each run that decided something, and the recorded sign-off figures |
| tests/cases/ | generators of the bad inputs that the project's own checks must fail on |
| tests/faults/ | patches that sign-off's `faults` check plants |
