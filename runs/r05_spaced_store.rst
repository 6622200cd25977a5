.. ==========================================================================
.. r05_spaced_store.rst : routed with spaced store macros, full sign-off
.. ==========================================================================

============================================
R05. Spaced store macros, full sign-off
============================================

The RTL of commit 3412c5f was taken from the floorplan to GDS with the flow of
commit 85b1951 and the floorplan of the following commit, which leaves 0.96 um
between the stacked order-store macros, on eight pinned cores
(``FLOW_CPUS=0-7``). The chains were stitched with each synchronizer pair kept
together. ``signoff run signoff/ste.toml --record`` then ran in full, with the
MBIST run as the power workload.

Flow
----

The flow's own reports gave the following lines::

    slow corner worst setup slack 3.4 ps, worst hold slack 12.4 ps     (after the tree)
    [INFO RSZ-0032] Inserted 875 hold buffers.                        (after the tree)
    Total          2705163        599640           22.17%             0 /  0 /  0   (global route)
    [INFO DRT-0199]   Number of violations = 0.                        (iteration 4)
    5_2_route                       4088          18460

Detailed routing ended clean after four iterations and 68 minutes, against 102
minutes and three markers left in run R04.

Sign-off
--------

The run passed 24 checks. Its other failures were the pending rows of run R04
that nothing failed under any more (structure, crossings, routing, record).
Those rows were removed, and the run was repeated on the same database without
``--record``::

    OPEN  ir           1 of 2 items passed, 880 s
            fail drop/VDD: 2.653 % (at most 2.4), 18.6 mV at u_engine.u_order_store[3].u_sram.u_macro (95.86, 169.92)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN ste (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

The one miss is IR drop on VDD. Slack in
every mode at every corner is given in the following table (ps, worst of the
mode's paths).

=======  ==============  ==============  ==============
Mode     SS setup/hold   TT setup/hold   FF setup/hold
=======  ==============  ==============  ==============
func     +73.3 / +19.0   +245.8 / +11.1  +307.4 / +1.4
shift    +1057.2 / +2.4  +1104.5 / +4.5  +1129.4 / +1.4
capture  +73.3 / +2.4    +246.2 / +4.5   +307.3 / +1.4
mbist    +73.3 / +19.0   +258.1 / +11.1  +307.4 / +1.4
=======  ==============  ==============  ==============

The worst hold slack is 1.4 ps at the fast corner, which leaves no room for the
4 to 6 ps by which a block's hold has read worse in flat timing at a top level.

The sign-off figures are given in the following table.

============================  ===========================================
Figure                        Value
============================  ===========================================
Placed cells                  52,756, cell area 6,424.8 um2
Utilization                   53.2% (cells, taps and macros over the core)
Wire length                   351,542 um, 595,593 vias, 0 router markers
Clock-pin slew (TT)           47.6 ps (limit 60)
Port-register skew (SS, clk)  11.2 ps (limit 60.25)
Power, MBIST run              48.21 mW, of which macros 36.23 mW
Power, sustained cascade      47.78 mW (``make power-compare``)
IR drop                       VDD 2.653%, VSS 2.296% (limit 2.4%)
Coverage                      99.7% of lines, 99.0% of branches
============================  ===========================================

The VDD drop peaks at the top order-store macro, at (95.86, 169.92) um, 28 um
east of the nearest VDD bump column (67.6 um), since the VDD bumps on
alternate M9 straps leave the east 38 um of the die without one. It is listed
in signoff/pending. The project's own checks passed on this database: the chain
check (12 chains of 454 to 456 flops, spread 0.44%, 2 lockup latches), SLVT at
0.42% of cells, utilization 0.532, the scan shift simulation on every chain,
the reset simulation, and every bad case.
