.. ==========================================================================
.. r13_placement_1024.rst : first ste1024 synthesis, placement and trial tree
.. ==========================================================================

==================================================
R13. First synthesis and placement of ste1024
==================================================

The RTL of release 1.1 with the ``WINDOW_TICKS`` default raised to 1,024
(commit 38c6573) was synthesized by the flow of flow/config.mk, and the
floorplan generator sized the candidate outline from that netlist. The run
then went through the floorplan, the power grid, scan flop replacement,
placement, the clock tree and global routing on seven pinned cores. Detailed
routing was not started, because placement left less than the 100 ps that
the specification asks for (Goosefish-STE specification, section 9.3).

The synthesis report and the generator gave the following lines::

    64012 1.25E+04 cells
    Chip area for module '\ste': 12535.829220
    floorplan: die 113.94 x 227.88 um, cells 7513 um2 with scan, macros 5618 um2, utilization 0.520

The cell count stands 28% over the planned 50,000 instances and below the
locked ceiling of 100,000. The outline is the 2:1 die on the placement grid
nearest to 52% utilization. It leaves 15.66 um west of the level-table rows
and 15.72 um between the rows and the order-store column, and the bump check
found every bump of both rails on a crossing of its own straps. The bump
list is the same as that of release 1.1, since no bump row or column moved
across a core edge.

Placement reported the following lines at the slow corner with ideal clocks,
OCV derates and 36 ps of uncertainty::

    slow corner worst setup slack 34.7 ps
    u_engine.u_buy_table[3].u_sram.observe[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1140.60 1105.87   34.73 (MET)
    u_engine.u_buy_table[0].u_sram.u_macro/we_in (fakeram7_256x32) 1119.00 1081.80   37.20 (MET)

The worst path runs from the insert unit's state register through 21 stages
into the observe register of a buy level table's wrapper, which samples the
table's chip enable, write enable and address. The write enable of another
bank follows within 3 ps. Both are the level-table enables of design review
finding D4. The order-store addresses and their observe registers follow at
+151 ps.

The trial clock tree and global routing of the same placement gave the
following figures, with hold repaired to 20 ps::

    slow corner worst setup slack 14.9 ps, worst hold slack 11.7 ps
    Inserted 441 hold buffers.
    Total          3172674        705115           22.22%             0 /  0 /  0

The results are compared with run R01, the last one at 1,024 ticks, in the
following table.

=================  ==========  ==========
Figure             R01         R13
=================  ==========  ==========
Cells              58,660      64,012
Die (um)           --          113.94 x 227.88
WNS placed (ps)    +49.6       +34.7
WNS after tree     --          +14.9
Overflow           --          0
=================  ==========  ==========

The figures rest on the typical-only SRAM views. Detailed routing, sign-off
and IR drop were not run on this netlist.

.. image:: pictures/r13_placed.png
