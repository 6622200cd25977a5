.. ==========================================================================
.. r14_ste1024_flow.rst : ste1024 with the derivative's RTL fixes
.. ==========================================================================

==============================================
R14. ste1024 with the derivative's RTL fixes
==============================================

The RTL of commit 6e1e50b, release 1.1's design at 1,024 ticks with the
fixes that design review finding D4 and the capture paths of releases 1.x
called for, was taken through the flow of flow/config.mk on seven pinned
cores (``FLOW_CPUS=0-6``) on the outline frozen in run R13. The fixes keep
the walk's remaining count and its zero tests in registers, choose the
level-table address and bank decode by flip-flops, write an accepted
insert's level word in the acknowledge step, give each order-store macro its
own copy of the cancel's handle, and pick the reclaim scan's group by an
index.

The synthesis report and the generator gave the following lines::

    65890 1.27E+04 cells
    Chip area for module '\ste': 12734.175540
    floorplan: die 113.94 x 227.88 um, cells 7715 um2 with scan, macros 5618 um2, utilization 0.528

Placement reported the following lines at the slow corner, with ideal
clocks, OCV derates and 36 ps of uncertainty, under the flow's constraints,
which leave scan enable and test mode free and so time the paths of all four
modes::

    slow corner worst setup slack 121.5 ps
    u_engine.g_side[0].u_sweep.occupancy[4]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L) 1112.10  990.63  121.47 (MET)
    u_engine.u_buy_table[1].u_sram.observe[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1134.87 1013.05  121.82 (MET)

The worst path now runs from ``scan_en`` into scan-enable pins. The first
path of the level tables, a capture path into a wrapper's observe register,
follows at +121.8 ps. In the func mode's constraints alone the worst placed
path reads +152.3 ps, into a buy level table's chip enable (timed on a
placement of the same netlist on three cores). The +100 ps that the
specification asks for before detailed routing is met (section 9.3).

The database check of the globally placed design (the CI stage) gave the
following lines::

    utilization at 3_3_place_gp.odb: cells 7496 um2 + taps 131 um2 + macros 5618 um2 over core 25231 um2 = 0.525
    chain length spread (longest - shortest) / longest = (555 - 554) / 555 = 0.0018
    SLVT cells 0 of 62127 standard cells = 0.0000 (area share 0.0000)
    check_floorplan: 0 failures, 0 warnings

``signoff run --early`` on that database passed placement, constrained,
exceptions and sdc.

The clock tree and its repair gave the following lines::

    slow corner worst setup slack 17.1 ps, worst hold slack 27.0 ps
    fast corner worst setup slack 266.2 ps, worst hold slack 19.9 ps
    Inserted 6342 hold buffers.

Setup lost 104 ps from placement to the tree. Before repair the worst path,
at -140.1 ps, ran from ``scan_en`` into the scan-enable pins of the APB
flip-flops, which sit on the ``pclk`` tree behind the test clock mux, so the
tree's latency takes most of the port's budget. It is a path of the
flow's merged constraints alone, since every sign-off mode holds
``scan_en`` by case analysis, so the repair's effort there bought nothing. The hold
buffers add 3.4% to the area, and the worst hold endpoint before repair was
a scan-in pin (``u_core_reset.meta``, -52.5 ps).

Global routing overflowed nowhere and used 23.4% of the resources, with
549,556 um of wire, and read +23.6 ps of setup slack after its repair.

Detailed routing ended with no violation after 1 h 52 min on seven cores,
through the following counts of its iterations::

    Number of violations = 22126
    Number of violations = 3681
    Number of violations = 3085
    Number of violations = 72
    Number of violations = 3
    Number of violations = 3
    Number of violations = 0
    Total wire length = 435651 um.
    Total number of vias = 760801.

The flow's final report, with its own extraction and the merged
constraints, gave the following lines at the slow corner::

    worst slack max 54.47
    tns max 0.00
    Design area 13918 um^2 55% utilization.

Sign-off's extraction of the routed layout (``--only parasitics``, which
passed) then fed the ECO stage, whose timing of the merged constraints with
those parasitics read, before any change::

    [INFO FLW-0941] Before ECO, slow corner: worst setup 54.5 ps, worst hold 20.4 ps
    [INFO FLW-0941] Before ECO, fast corner: worst setup 267.8 ps, worst hold 11.1 ps

The run was stopped at the start of the ECO stage's repair, when the working
session ended. Sign-off was not run on the routed layout, so sign-off's
slack in each mode and corner, hold, IR drop, DRC, LVS and the views are
still to come.

The results are compared with run R13 in the following table.

=================  ==========  ==========
Figure             R13         R14
=================  ==========  ==========
Cells              64,012      65,890
Utilization        52.0%       52.8%
WNS placed (ps)    +34.7       +121.5
WNS after tree     +14.9       +17.1
Hold buffers       441         6,342
Overflow           0           0
Router markers     --          0
=================  ==========  ==========

.. image:: pictures/r14_placed.png
