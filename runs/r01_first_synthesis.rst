.. ==========================================================================
.. r01_first_synthesis.rst : first synthesis and placement at 1,024 ticks
.. ==========================================================================

=====================================
R01. First synthesis at 1,024 ticks
=====================================

The full RTL was synthesized at ``WINDOW_TICKS`` = 1,024 with the flow of
flow/config.mk (LVT mapping, ``ABC_AREA`` = 1, empty adder map, ``-noabc``),
from the working copy of the RTL that became commit 3cc8fc3. The same RTL was
then placed on the generated floorplan.

The synthesis report gave the following lines::

    64904 1.25E+04 cells          (first synthesis, earlier RTL)
    58660 1.21E+04 cells          (RTL of commit 3cc8fc3)
    Chip area for module '\ste': 12142.242120

Placement (detailed placement, slow corner, ideal clocks, scan flops in, OCV
and uncertainty in) reported::

    slow corner worst setup slack 49.6 ps
    slow corner setup TNS         0.0 ps
    u_engine.u_sell_table[0].u_sram.u_macro/we_in (fakeram7_256x32) 1119.00 1069.39 49.61 (MET)

The worst path runs from the walk's remaining count through about twenty
AND-OR stages into the write enable of a sell level table. The pointer loop
into the order-store address followed at +93 to +101 ps.

The cell count stood 17% over the planned 50,000 instances, which decided the
window size (R02). Hold, overflow and DRC were not run at this stage.
