.. ==========================================================================
.. r06_observe_and_grid.rst : observe registers and bump-aligned grid
.. ==========================================================================

===============================================
R06. Observe registers and bump-aligned grid
===============================================

Run R06 was the first full run with the SRAM wrappers' observe registers and
read bypass (commit 06420cb) and the top grid drawn from the bump grid (commit
e0cc41b). ``make signoff`` ran from a clean checkout of commit 4760ad5 on
eight pinned cores (``FLOW_CPUS=0-7``). The spare cells and the ECO stage were
not yet part of the flow.

Result
------

Detailed routing ended with no marker. Sign-off passed 24 checks and gave
``SIGNOFF FAIL`` on five::

    FAIL  electrical   13 of 25 items passed
            fail slew/func/SS: 71 pins over; worst _101399_/B 0.3686 ns (at most 0.32)
    FAIL  slack        83 of 84 items passed
            fail setup/capture/SS: -0.005699 ns (at least 0), u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN
                 to u_engine.u_order_store[2].u_sram.observe[9]$_DFF_P_/D; 8 of 12461 endpoints miss
    FAIL  clocks       34 of 38 items passed
            fail slew/func/TT: 65.151 ps (at most 60), u_engine.u_cascade.quiet_timer[5]$_SDFFE_PP0P_/CLK; 2 of 6000 pins over
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VDD: nothing fails under the pending row ste:ir:drop/VDD: remove the row
    FAIL  record       17 of 23 items passed

The drop met its limit on the new grid, so the ``ir`` failure is only the
pending row of run R05 that was left in place. The record check failed
because the observe registers and longer chains moved cell area, cell
count and wire length beyond 2% of R05's figures. The own checks stopped with
exit 2, since the final database check still read a floorplan variable that
the frozen outline had removed.

Burn-down
---------

Each class that failed is given in the following table with its cause and
fix.

===========  ======================================================  =============================================================
Class        Cause                                                   Fix
===========  ======================================================  =============================================================
Setup        The flow repaired setup to 0 ps on estimated wires,     ``SETUP_SLACK_MARGIN`` = 20 in the flow, and the ECO stage
             and the capture paths into the observe registers        repairs setup on sign-off's parasitics (commits 20feb24,
             read 5.7 ps worse after extraction.                     71b4954).
Slew, load   One placement buffer drove 80 loads, and the extracted  ``SLEW_MARGIN`` and ``CAP_MARGIN`` = 20 in the flow, and
             wire took its slew to 0.368 ns against 0.32 ns.         ``repair_design`` at 10% in the ECO stage (commit 71b4954).
Clock slew   Two level-table macros (sell tables 1 and 2) shared     Each macro joins the nearest leaf net that no other macro
             one leaf net with 12 flops, whose pins then read        holds (commit 549d02e, first in run R08).
             65.2 ps at the typical corner.
IR           Stale pending row.                                      Row removed after run R07 (commit 9e77fd1).
Record       Figures moved by the design changes.                    New figures recorded by run R07.
Own checks   The final check read the removed aspect variable.       Fixed in commit af97ee0.
===========  ======================================================  =============================================================

Hold was +10.6 ps at the fast corner, up from +1.4 ps in run R05, with the flow
repairing hold to 20 ps.
