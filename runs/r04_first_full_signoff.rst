.. ==========================================================================
.. r04_first_full_signoff.rst : first routed database and full sign-off
.. ==========================================================================

==========================================
R04. First routed database, full sign-off
==========================================

The RTL of commit 3412c5f was taken from synthesis to GDS with the flow of
commit 85b1951 (scan stitching after global placement, the clock tree with
macro clock pins on the register tree, timing repair after the tree, routing on
M2 to M7), on eight pinned cores. ``signoff run signoff/ste.toml`` then ran in
full on the result. Its stitching predates the synchronizer pairing of commit
85b1951, so one chain ended on a reset synchronizer's first stage.

Flow
----

The flow's own reports gave the following lines::

    slow corner worst setup slack 9.5 ps, worst hold slack 13.3 ps      (after the tree)
    Total          2705403        600623           22.20%             0 /  0 /  0   (global route)
    [INFO RSZ-0032] Inserted 884 hold buffers.                         (after the tree)
    [INFO DRT-0199]   Number of violations = 3.                         (iterations 7 to 64)
    5_2_route                       6142          18622

Detailed routing took 102 minutes and left three M4 spacing markers, one at
each joint of the order-store column. Each lies between the wire to the lowest
read-data pin of a store macro and the obstruction of the macro below it, since
the macros were stacked with no gap. The floorplan now leaves 0.96 um (20 M4
tracks) between them (commit after 85b1951).

Sign-off
--------

The run ended in SIGNOFF FAIL with 24 checks passed and five failed. Slack in
every mode at every corner is given in the following table (ps, worst of the
mode's paths).

=======  ==============  ==============  ==============
Mode     SS setup/hold   TT setup/hold   FF setup/hold
=======  ==============  ==============  ==============
func     +86.2 / +13.5   +244.3 / +7.5   +297.1 / +4.2
shift    +1019.5 / +7.9  +1081.8 / +7.9  +1115.6 / +4.2
capture  +86.2 / +7.9    +244.9 / +7.9   +297.4 / +4.2
mbist    +86.2 / +13.5   +247.7 / +7.5   +297.1 / +4.2
=======  ==============  ==============  ==============

Clock-pin slew at the typical corner was 46.5 ps (limit 60), and the port
registers of ``clk`` lay within 9.6 ps of their mean arrival (limit 60.25 ps).
The failed checks and their causes are listed in the following table.

===========  ==================================================  ==============================
Check        Tool's line                                         Cause and fix
===========  ==================================================  ==============================
structure    2 constant outputs, 44 unread inputs not listed     ignored and zero fields of the
                                                                 message formats; listed under
                                                                 ``[[allow]]`` with the format
crossings    stage 1 of 2 (u_core_reset.meta) ... feeds          chain 5 ended on the reset
             scan_out[5], u_core_reset.q                         synchronizer; pairs now kept
                                                                 together by the stitcher
routing      rules/Metal_Spacing/M4: 3                           stacked store macros; 0.96 um
                                                                 gap in the floorplan
ir           drop/VDD: 2.5934 % (at most 2.4), 18.2 mV at        no VDD bump within 42 um of the
             u_engine.u_buy_table[2].u_sram.u_macro              north edge; open
record       runs/signoff.csv has no row for ste                 first full run; recorded with
                                                                 ``--record`` on the next one
===========  ==================================================  ==============================

The VDD bumps sit on alternate crossings of the VDD straps on M8 and M9, in
rows from 17.6 to 167.6 um, which leaves the north level tables 42 um from the
nearest VDD bump. One trial moved the rows to a grid centred on the die (30.3
to 180.3 um), off the M8 crossings. With the same database ``signoff --only
ir`` then gave::

    fail drop/VDD: 6.5886 % (at most 2.4), 46.1 mV at u_engine.u_sell_table[2].u_sram.u_macro (60.158, 21.912)

because the thin M9 then carries each bump's current up to 12.7 um to the next
via. The bumps were put back on the crossings. A mesh whose crossings fall on a
centred grid is the next change to try.

Power on the sustained cascade (3,115 to 3,768 ns of the workload run) was
47.75 mW at the typical corner, of which 36.08 mW is the macros' own power at
full access rate. The full MBIST run (828 to 8,936 ns of the mbist run) drew
48.19 mW, so it is now the power workload. Equivalence, the RTL comparison (2 of 17,935 points on
random cycles), gate-level simulation, LVS by trace and the DRC deck (49 of 242
windows) passed.

Not checked in this run: the scan shift simulation ran on this database
afterwards and passed on all 12 chains; the reset simulation and the database
check ran on later databases.
