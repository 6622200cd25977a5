.. ==========================================================================
.. r10_release.rst : release 1.0 rebuilt from a clean checkout
.. ==========================================================================

=============================================
R10. Release 1.0 from a clean checkout
=============================================

Run R10 rebuilt the design of run R08 from a clean checkout on a new machine,
with build/ linked to an empty folder under /var/cache, and released it as
1.0 at commit 05ebd82. It ran in two parts on one checkout.

Part 1: ``make signoff FLOW_CPUS=0-13`` from a clean checkout of commit
baa4d3f, from 21:20 to 00:07 UTC (2 h 47 min for synthesis to sign-off's
verdict). No flow input differs between baa4d3f, 549d02e (run R08) and the
release commit. The flow printed these databases, each equal to the one of a
run of the same flow inputs at commit bbbdd82 on this machine that was
stopped in global routing::

    Log                        Elapsed/s Peak Memory/MB  sha1sum .odb [0:20)
    1_synth                           30            795 94d7b26cf3d0c25a2a54
    2_1_floorplan                    137            982 98464b6425f2af86befa
    3_3_place_gp                     444           1599 361f89d27dbfac30dcd2
    3_5_place_dp                     318           1758 5aa8b4614842014c6050
    4_1_cts                          585           1634 3d694cc18219129e81b9
    5_1_grt                          572           2307 641cafebfdef6fd7799f
    5_2_route                       2886          22253 1d0766b059cb05cbf4bd

The ECO stage made the one change of run R08 (a VT swap, slow-corner setup
+1.0 ps read, +11.4 ps routed). Sign-off ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL ste (not signed off): 29 passed; failed: design, rebuilt; not applicable: frozen, antenna, levels

The ``record`` check found every recorded figure of run R08 again
(runs/signoff.csv). Two checks failed:

- ``design`` failed ``bench/inside``. Commit baa4d3f had bound a checker into
  the SRAM wrapper modules, and the bench may reach the design only through
  its ports. The checker is taken out again in 05ebd82.
- ``rebuilt`` found no build/views/ste.lef, since ``make views`` ran only
  after ``make signoff``. From 05ebd82 on, ``make signoff`` runs a
  parasitics-only sign-off of the final database and ``make views`` before
  the full sign-off.

Part 2: the same checkout, brought forward to 05ebd82 (which changes only
the Makefile and the bench), ran the steps that follow the flow, from 00:32
to 01:46 UTC, without repeating any stage of the flow::

    signoff run signoff/ste.toml -D flow=build/flow --only parasitics --out build/signoff/views-input
    make views SIGNOFF_OUT=build/signoff/views-input
    make check-lef check-lef-bad check-liberty-model
    make own-checks                   (beside the three steps above)
    signoff run signoff/ste.toml --release --out build/signoff/release
    make run-report

These are the steps of the release commit's ``make signoff``, then ``make
views`` and the release sign-off, run one by one. The release commit's
``make signoff`` was not run end to end.

Result
------

The verdict lines of the release run were::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  faults       6 of 6 items passed, 691 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ste: 31 passed; not applicable: frozen, antenna, levels

The ``faults`` check planted the six project faults in copies of the project
and its build, and each was caught::

    pass pin_out_of_order: the command exited with 2 and printed 'west-edge pins are out of the frozen order'
    pass lockup_latch_missing: the command exited with 2 and printed 'no lockup latch between'
    pass chain_on_synchronizer: the command exited with 2 and printed 'ends on the synchronizer first stage'
    pass scan_chain_cut: the command exited with 2 and printed 'ScanStructures do not match the netlist'
    pass macro_stuck_bit: the command exited with 2 and printed 'failing macros (1 of 10): u_engine.u_order_store[2].u_sram.u_macro'
    pass svf_wrong_code: the command exited with 2 and printed 'MISMATCH'

``make run-report`` (worst paths, placed picture, drop maps) then passed. The
release sign-off ran from 01:06 to 01:38 UTC.

The views that ``make views`` built equal the committed ones byte for byte
(LEF, the three Liberty models and the four SDCs).

The figures equal those of run R08 (runs/r08_closing.rst), as the ``record``
check found. The main ones are given in the following table.

============================  ====================================================
Figure                        Value
============================  ====================================================
Setup slack, worst            +11.4 ps (capture, SS), func +48.5 ps (SS)
Hold slack, worst             +7.6 ps (func and mbist, FF)
Synthesized cells             57,015
Cell area                     7,226 um2, die 22,176 um2
Wire length                   383,024 um
Power, MBIST run              50.10 mW
Mutants                       28 of 30 (all), 18 of 20 (control), the four survivors of R08
============================  ====================================================

Own checks
----------

``make own-checks`` at 05ebd82 passed (exit 0, 00:32 to 01:06 UTC). Its main
lines were::

    utilization at 6_final.odb: cells 7226 um2 + taps 105 um2 + macros 4916 um2 over core 21499 um2 = 0.570 (fill and decap 7966 um2 not counted)
    SLVT cells 229 of 62102 standard cells = 0.0037 (area share 0.0025), fill, decap and tap cells and macros not counted
    PASS both shares are at most 1.00%
    scan_shift: PASS                          (12 chains of 492 and 493 flops, 2 lockup latches)
    scan_capture: PASS
    stil_replay: PASS                         (every chain, the TAP's 38 strobes, 0 wrong)
    svf_replay: failing macros (0 of 10): none
    svf_replay: 5130 clk cycles from Update-DR of MBIST_RUN to done, 19983 to Capture-DR of the status read (limit 20000)
    svf_replay: failing macros (2 of 10): u_engine.u_buy_table[2].u_sram.u_macro, u_engine.u_order_store[1].u_sram.u_macro
    reset-x: 9 passed, 0 failed, 3 skipped
    check-cases: the good database passed and all 18 planted faults were caught

Each bad case failed as intended: the moved bump, the macro cone cases, the
skipped scan flop, the broken observe bit, the swapped STIL cells, the
wrong SVF instruction code and the reset cases.

Views
-----

``check_lef.py`` read back 508 signal pins against 508 planned and 2 supply
pins with no failure, and failed on the copy with ``gw_order_valid`` and
``mt_print_valid`` swapped. The Liberty read-back gave the slacks of run R09
to the tenth of a picosecond (underated, ps)::

    port             side     check  timing          flat     model difference
    gw_order_valid   gateway  setup  underated      130.1     126.7       -3.5
    gw_order_valid   gateway  hold   underated       90.2      96.2       +6.0
    mt_print_valid   matcher  setup  underated      338.9     332.8       -6.1
    mt_print_valid   matcher  hold   underated      127.1     134.7       +7.6
    gw_ack_valid     gateway  setup  underated      504.8     514.8       +9.9
    gw_ack_valid     gateway  hold   underated      105.7     112.4       +6.6
    mt_elect_valid   matcher  setup  underated      536.1     546.1      +10.0
    mt_elect_valid   matcher  hold   underated      131.7     140.2       +8.5
    check_liberty_model: every underated slack within 12 ps

The observe checker
-------------------

Commit baa4d3f added a checker to the bench, bound into both SRAM wrapper
modules, that compared the test-mode read data of all ten wrappers with the
observe fold of their inputs (specification, section 7.2) in every clk
cycle, and a SCAN_MODE window with orders and prints to the registers run.
In the RTL it compared 1,759 cycles in each wrapper, every read-data bit
took both values and none was wrong, and it failed the run with bit 38 of
the 256x64 wrapper's write data left out of the fold. It did not catch the
two observe survivors, because sign-off's mutant runs read a flattened
netlist in which the wrappers are not instances, and it broke the bench's
ports-only rule. It was taken out, and the two survivors stay open.

Run report and pictures
-----------------------

``make run-report`` drew the placed picture, the routed picture and the two
drop maps byte for byte equal to those committed from run R08
(doc/pictures/ste_placed.png, runs/pictures/r08_*.png), and listed the same
worst paths, with the same slacks, as runs/r08_closing.rst. Its column that
repeats sign-off's worst slack read n/a, because build/signoff/ste then held
a sign-off run that had been stopped before its report was written; the
release sign-off's report is in build/signoff/release.
