.. ==========================================================================
.. r07_repair_margins.rst : repair margins and ECO stage, full sign-off
.. ==========================================================================

=============================================
R07. Repair margins and ECO stage
=============================================

Run R07 took the design of run R06 with the spare cell groups, the ECO stage
on the routed database and the repair margins of commit 71b4954 (setup 20 ps,
slew and load 20% in the flow). ``make signoff SIGNOFF_ARGS=--record`` ran
from a clean checkout of commit 71b4954 on fourteen pinned cores
(``FLOW_CPUS=0-13``), from 09:49 to 12:09 UTC, 2 h 20 min for flow, ECO,
sign-off, own checks and run report.

Result
------

Detailed routing ended with no marker, and the ECO stage found nothing to
repair (6_eco.rpt: 0 changes). Sign-off passed 27 checks. The one failure was
the stale pending row of run R05::

    FAIL  ir           2 of 3 items passed, 898 s
            fail pending/drop/VDD: nothing fails under the pending row ste:ir:drop/VDD: remove the row
    SIGNOFF FAIL ste (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop was VDD 1.385% and VSS 1.416% against 2.4%. The row was removed and
R07's figures recorded at commit 9e77fd1. A second sign-off run on the same
database with the row removed was stopped before it ended, so R07 has no
``SIGNOFF PASS``. Every own check passed (exit 0).

The main figures are given in the following table.

============================  ==================================================
Figure                        Value
============================  ==================================================
Setup slack, worst            +8.8 ps (capture, SS), func +43.8 ps (SS)
Hold slack, worst             +7.4 ps (func and mbist, FF), shift +9.3 ps
Clock-pin slew (TT)           59.1 ps (limit 60)
Port-register skew (SS, clk)  26.3 ps (limit 60.25)
Placed cells                  62,167, cell area 7,230.7 um2
Utilization                   57.0% (52.0% for the frozen netlist at the outline)
Wire length                   383,302 um, 0 router markers, 0 DRC
Power, MBIST run              50.12 mW, of which macros 36.23 mW as counted
IR drop                       VDD 1.385%, VSS 1.416% (limit 2.4%)
Coverage                      99.7% of lines, 99.0% of branches
Mutants                       28 of 30 (all), 18 of 20 (control)
============================  ==================================================

The worst clock-pin slew sat on the flops of a leaf net that also clocked two
level-table macros, the case that failed in run R06. It passed here by 0.9 ps
without a fix, so the clock tree was changed for run R08 (one macro a leaf).
