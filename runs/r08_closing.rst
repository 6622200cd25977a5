.. ==========================================================================
.. r08_closing.rst : closing run, one macro a leaf net
.. ==========================================================================

=============================================
R08. Closing run
=============================================

Run R08 is the closing run of the design. It adds one change to run R07, in
the clock tree: each macro joins the nearest leaf net that no other macro
holds (commit 549d02e). ``make signoff FLOW_CPUS=0-13 SIGNOFF_ARGS=--record``
ran from a clean checkout of commit 549d02e, with build/ linked to an empty
folder, on fourteen pinned cores, from 15:38 to 18:23 UTC (2 h 45 min for
flow, ECO stage, sign-off, own checks and run report). Up to detailed
placement every stage's database equals run R07's (the flow prints its sha1).

Result
------

The verdict line of the run was::

    SIGNOFF PASS ste: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``record`` check had nothing to compare, since ``--record`` wrote the
run's figures to runs/signoff.csv. The project's own checks passed (exit 0):
the final database check, macro cones, scan shift and capture simulations,
the four-state reset simulation and every bad case. The STIL and SVF replays
were added after this commit and were run on this database with the release
(runs/r09_release.rst).

The ECO stage made one change. Sign-off's parasitics of the base database
read +1.0 ps of setup at the slow corner, under the stage's 5 ps margin, and
one cell was swapped to a faster threshold voltage (6_eco.rpt)::

    changes                     1
    resized cells               1
    corner   check   before (ps)  repaired (ps)  routed (ps)
    slow     setup           1.0           10.9         11.4
    fast     hold            8.9            8.9          9.3

The main figures are given in the following table.

============================  ====================================================
Figure                        Value
============================  ====================================================
Setup slack, worst            +11.4 ps (capture, SS), func +48.5 ps (SS)
Hold slack, worst             +7.6 ps (func and mbist, FF), shift and capture +9.1 ps
Clock-pin slew (TT)           51.8 ps (limit 60), was 59.1 ps in run R07
Port-register skew (SS, clk)  26.2 ps (limit 60.25)
Synthesized cells             57,015, 5,998 registers
Placed cells                  62,102, cell area 7,226.0 um2
Utilization                   57.0% (52.0% for the frozen netlist at the outline)
Wire length                   383,024 um, 658,667 vias, 0 router markers, 0 DRC
Power, MBIST run              50.10 mW, of which macros 36.23 mW as counted
Power, sustained cascade      49.15 mW (``make power-compare``), below the MBIST run
IR drop                       VDD 1.378% (9.64 mV), VSS 1.417% (9.92 mV), limit 2.4%
Coverage                      99.7% of lines, 99.0% of branches
Mutants                       28 of 30 (all), 18 of 20 (control)
SLVT share                    229 of 62,102 cells (0.37%)
Scan chains                   12 chains of 492 and 493 flops (spread 0.20%), 2 lockup latches
Spare cells                   31 groups, 279 cells
============================  ====================================================

The sign-off figures count macro power as the specification's figure (1.6 mW
for each 256x64, 1.0 mW for each 256x32) on top of each macro's Liberty
power, so 36.2 mW of the total is macro power against the 12.4 mW that the
specification's figures alone give.

Burn-down
---------

Each class of violation that the closing runs met is given in the following
table, with the run that left it and the run in which it was fixed.

============================  =====================================================================
Class                         Line
============================  =====================================================================
Setup                         R06 -5.7 ps in capture, fixed by the 20 ps flow margin and the ECO
                              stage (R07 +8.8 ps, R08 +11.4 ps)
Hold                          never negative. R05 +1.4 ps, R08 +7.6 ps with a 20 ps flow margin
Slew and capacitance          R06 71 pins over 0.32 ns, fixed by 20% flow margins (R07 and R08 clean)
Clock slew                    R06 65.2 ps on a leaf with two macros, fixed by one macro a leaf (R08 51.8 ps)
IR drop                       R05 VDD 2.65%, fixed by the bump-aligned grid (R06 to R08 about 1.4%)
Routing markers               none since R05
DRC                           none since R05
LVS                           clean by trace in every run
Crossings                     clean since R05
Structure                     clean since R05
Equivalence                   clean in every run
Gate simulation               clean in every run
Goals                         met in every run. MBIST 5,511 cycles against 20,000
Record                        R06 failed on moved figures, renewed by R07 and R08
============================  =====================================================================

Worst paths
-----------

The five worst setup paths at the slow corner and the worst hold paths at
the fast corner, from flow/worst_paths.tcl on sign-off's parasitics, are
listed below. Each setup path starts at the insert unit's probe handle
register, which drives the address of all four order-store macros through a
buffer tree down the store column. The wire and buffers to the farthest
macro limit it, in capture through the observe registers too. Hold is
limited by the APB write data, which arrives at the request register at
90 ps against a capture clock at 70 ps, 8 ps of hold uncertainty and the
register's hold time::

    setup  func  SS   worst +48.5 ps   sign-off +48.5 ps   difference +0.0 ps
      #    slack  launch capture arrival  start -> end / three largest stages
      1    +48.5   286.5   273.4  1362.9  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[3].u_sram.u_macro/addr_in[6]
                                          96.5 u_engine.u_insert.probe_handle[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) clock to Q,  89.8 place8923 (BUFx5_ASAP7_7
      2    +48.6   286.5   268.4  1357.8  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[1].u_sram.u_macro/addr_in[0]
                                          96.5 u_engine.u_insert.probe_handle[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) clock to Q,  89.8 place8923 (BUFx5_ASAP7_7
      3    +51.5   286.5   273.4  1359.9  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[3].u_sram.u_macro/addr_in[1]
                                          96.5 u_engine.u_insert.probe_handle[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) clock to Q,  89.8 place8923 (BUFx5_ASAP7_7
      4    +52.0   286.5   273.4  1359.4  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[3].u_sram.u_macro/addr_in[5]
                                          99.8 u_engine.u_insert.probe_handle[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) clock to Q,  87.9 place8926 (BUFx5_ASAP7_7
      5    +55.8   286.5   266.3  1348.6  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[2].u_sram.u_macro/addr_in[5]
                                          99.8 u_engine.u_insert.probe_handle[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) clock to Q,  87.9 place8926 (BUFx5_ASAP7_7
    
    setup  capture  SS   worst +11.4 ps   sign-off +11.4 ps   difference +0.0 ps
      #    slack  launch capture arrival  start -> end / three largest stages
      1    +11.4   286.5   242.6  1390.7  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[0].u_sram.observe[14]$_DFF_P_/D
                                          96.5 u_engine.u_insert.probe_handle[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) clock to Q,  89.8 place8923 (BUFx5_ASAP7_7
      2    +12.4   286.5   242.3  1382.3  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[0].u_sram.observe[31]$_DFF_P_/D
                                          96.5 u_engine.u_insert.probe_handle[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) clock to Q,  89.8 place8923 (BUFx5_ASAP7_7
      3    +13.4   286.5   242.5  1388.9  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[1].u_sram.observe[14]$_DFF_P_/D
                                          96.5 u_engine.u_insert.probe_handle[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) clock to Q,  89.8 place8923 (BUFx5_ASAP7_7
      4    +13.5   286.5   242.5  1390.0  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[0].u_sram.observe[22]$_DFF_P_/D
                                          96.5 u_engine.u_insert.probe_handle[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) clock to Q,  89.8 place8923 (BUFx5_ASAP7_7
      5    +14.1   286.5   242.7  1388.9  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[0].u_sram.observe[30]$_DFF_P_/D
                                          96.5 u_engine.u_insert.probe_handle[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) clock to Q,  89.8 place8923 (BUFx5_ASAP7_7
    
    hold  func  FF   worst +7.6 ps   sign-off +7.6 ps   difference +0.0 ps
      #    slack  launch capture arrival  start -> end / three largest stages
      1     +7.6    58.0    69.6    90.4  apb_pwdata[12] -> u_apb.request_data[12]$_DFFE_PP_/D
                                          10.9 _086222_ (AND3x1_ASAP7_75t_L),  10.4 _086223_ (AO21x1_ASAP7_75t_L),  9.6 input114 (BUFx2_ASAP7_75t_L)
      2     +8.3    58.0    68.6    90.1  apb_pwdata[15] -> u_apb.request_data[15]$_DFFE_PP_/D
                                          10.6 _086216_ (AND3x1_ASAP7_75t_L),  10.3 _086217_ (AO21x1_ASAP7_75t_L),  9.7 input117 (BUFx2_ASAP7_75t_L)
      3     +8.7    58.0    68.6    90.5  apb_pwdata[11] -> u_apb.request_data[11]$_DFFE_PP_/D
                                          11.1 _086224_ (AND3x1_ASAP7_75t_L),  10.5 _086225_ (AO21x1_ASAP7_75t_L),  9.6 input113 (BUFx2_ASAP7_75t_L)
      4     +8.9    58.0    68.7    90.7  apb_pwdata[8] -> u_apb.request_data[8]$_DFFE_PP_/D
                                          11.2 _086231_ (AND3x1_ASAP7_75t_L),  10.5 _086232_ (AO21x1_ASAP7_75t_L),  9.6 input141 (BUFx2_ASAP7_75t_L)
      5     +8.9    58.0    70.5    92.9  apb_pwdata[16] -> u_apb.request_data[16]$_DFFE_PP_/D
                                          12.0 _086212_ (OA21x2_ASAP7_75t_L),  10.7 hold13619 (BUFx2_ASAP7_75t_L),  10.0 input118 (BUFx2_ASAP7_75t_L)
    
    hold  shift  FF   worst +9.1 ps   sign-off +9.1 ps   difference +0.0 ps
      #    slack  launch capture arrival  start -> end / three largest stages
      1     +9.1   145.5   142.9   164.9  scan_in[1] -> u_mbist.fail[6]$_SDFFE_PP0P_/SI
                                          13.7 scan_in_buffer_1 (BUFx2_ASAP7_75t_L),  4.6 net scan_in_buffer_1_Y_scan,  1.1 net scan_in[1]
    
    hold  capture  FF   worst +9.1 ps   sign-off +9.1 ps   difference +0.0 ps
      #    slack  launch capture arrival  start -> end / three largest stages
      1     +9.1   145.5   142.9   164.9  scan_in[1] -> u_mbist.fail[6]$_SDFFE_PP0P_/SI
                                          13.7 scan_in_buffer_1 (BUFx2_ASAP7_75t_L),  4.6 net scan_in_buffer_1_Y_scan,  1.1 net scan_in[1]
    
    hold  mbist  FF   worst +7.6 ps   sign-off +7.6 ps   difference +0.0 ps
      #    slack  launch capture arrival  start -> end / three largest stages
      1     +7.6    58.0    69.6    90.4  apb_pwdata[12] -> u_apb.request_data[12]$_DFFE_PP_/D
                                          10.9 _086222_ (AND3x1_ASAP7_75t_L),  10.4 _086223_ (AO21x1_ASAP7_75t_L),  9.6 input114 (BUFx2_ASAP7_75t_L)

MBIST on the final netlist
--------------------------

Sign-off's gate simulation of ``test=mbist`` on the final routed netlist,
without delays (the timing of the MBIST run is sign-off's ``mbist`` mode),
printed the following lines::

    MBIST full run: 5311 clk cycles, status 000ffe
    MBIST macro 0 u_buy_table[0]: pass 1, fail 0
    MBIST macro 1 u_buy_table[1]: pass 1, fail 0
    MBIST macro 2 u_buy_table[2]: pass 1, fail 0
    MBIST macro 3 u_sell_table[0]: pass 1, fail 0
    MBIST macro 4 u_sell_table[1]: pass 1, fail 0
    MBIST macro 5 u_sell_table[2]: pass 1, fail 0
    MBIST macro 6 u_order_store[0]: pass 1, fail 0
    MBIST macro 7 u_order_store[1]: pass 1, fail 0
    MBIST macro 8 u_order_store[2]: pass 1, fail 0
    MBIST macro 9 u_order_store[3]: pass 1, fail 0
    MBIST solid-only run: 2921 clk cycles

Pictures
--------

The routed layout, drawn from the final GDS by flow/picture_gds.py, is
``pictures/r08_routed.png``. The static drop maps of VDD and VSS, drawn by
flow/picture_ir.py from sign-off's voltages with the bumps marked, are
``pictures/r08_vdd_drop.png`` and ``pictures/r08_vss_drop.png``. The worst VDD
drop is 9.64 mV at a clock buffer at (35.7, 8.9) um, between bump columns
near the south edge.

.. image:: pictures/r08_vdd_drop.png
   :width: 300

Not checked
-----------

The DRC deck ran on 49 of the die's 242 windows, as sign-off draws them. The
gate simulations and replays run without delays. The SRAM views are typical
only.
