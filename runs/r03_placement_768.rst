.. ==========================================================================
.. r03_placement_768.rst : trial netlist placed at 768 ticks
.. ==========================================================================

======================================
R03. Trial netlist placed at 768 ticks
======================================

The RTL of commit 3412c5f (``WINDOW_TICKS`` = 768) was taken through
synthesis, the generated floorplan, the power grid, scan flop replacement and
detailed placement with the flow of flow/config.mk, on four pinned cores.

The floorplan generator sized the outline from the synthesis report::

    52269 1.07E+04 cells
    outline 105.300 x 210.600 um, core 103.140 x 208.440 um, synthesized utilization 0.520

The level tables of each side stand as one facing pair (MY, R0) and one single
table (MY) whose pins face the 23 um channel in front of the order-store
column. The channels measure 23.1 um (west), 15.1 um (shared pair channel),
23.2 um (in front of the store) and 20.2 um above and below the store.

Placement reported the following lines at the slow corner, with ideal clocks,
scan flops, clock gates, 5% derates (10% on the macros) and 36 ps of
uncertainty::

    slow corner worst setup slack 128.1 ps
    slow corner setup TNS         0.0 ps
    u_engine.u_sell_table[0].u_sram.u_macro/ce_in (fakeram7_256x32) 1119.00  990.88  128.12 (MET)
    u_engine.u_order_skid.out_data[103]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1140.25 1007.86  132.39 (MET)

The worst path runs from the insert unit's level register through 22 stages
into a level table's chip enable. The second is the gateway input at its
603 ps budget into the order skid buffer. The constraints of the four modes
give func, capture and mbist +128.1 ps and shift +947.4 ps.

``signoff run --early`` on the globally placed database ended in SIGNOFF
PARTIAL with lock, placement, sdc, constrained and exceptions passing. The
first early run had failed ``sdc``, because no port entry of the limits gives a
budget for the reset pins. The resets are now bounded as asynchronous inputs
(``set_max_delay`` with ``set_false_path -hold``), each with its reason.

The results are compared with R01 in the following table.

=================  ==========  ==========
Figure             R01         R03
=================  ==========  ==========
Window ticks       1,024       768
Macros             12          10
Cells              58,660      52,269
WNS (ps)           +49.6       +128.1
TNS (ps)           0           0
=================  ==========  ==========

The timing figures rest on ideal clocks and on the typical-only SRAM views,
so they are estimates. Hold, the clock tree, routing and IR drop were not
run.
