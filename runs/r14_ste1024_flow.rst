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

ECO stage and sign-off
======================

``make signoff FLOW_CPUS=0-6`` was run in the same build folder at commit
2b2c94a, whose flow inputs equal 6e1e50b's, so the flow's stamps kept every
stage up to the final database and the run started at the ECO stage. The
ECO stage found nothing to repair and made no change (6_eco.rpt)::

    changes                     0
    corner   check   before (ps)  repaired (ps)  routed (ps)
    slow     setup          54.5           54.5            -
    slow     hold           20.4           20.4            -
    fast     setup         267.8          267.8            -
    fast     hold           11.1           11.1            -

The views were written from the ECO stage's database, and
``signoff run signoff/ste1024.toml`` then gave::

    SIGNOFF FAIL ste1024 (not signed off): 29 passed; failed: record; open: rebuilt;
      not applicable: frozen, antenna, levels
    error run: runs/signoff.csv has no row for ste1024: run once with --record, and commit it

Every check of the layout passed: placement, macros, grid, routing, drc
(0 violations of 258 rules), lvs (0 shorts, 0 of 69,771 nets open),
parasitics, corners, slack (84 items), clocks, electrical, sdc, constrained,
exceptions, power, ir, equiv, rtl, structure, crossings, gatesim (12 runs on
the synthesized and 12 on the final netlist, each from four starts), goals
and the five project faults. ``record`` failed because runs/signoff.csv has
no ``ste1024`` row yet; it is written by the release run's ``--record``.
``rebuilt`` compared the committed views of release 1.1 and was open. After
the views of this run were committed (567fe0a),
``signoff run signoff/ste1024.toml --only rebuilt`` passed 8 of 8 items.

The worst slack of each mode and corner, from sign-off's report.json, is
given in the following table (ps).

=======  ======  ======  ======  ======  ======  ======
Mode     Setup   Hold    Setup   Hold    Setup   Hold
         SS      SS      TT      TT      FF      FF
=======  ======  ======  ======  ======  ======  ======
func     +82.6   +20.4   +236.7  +16.0   +296.3  +11.5
shift    +1028   +19.9   +1085   +15.9   +1116   +11.1
capture  +54.5   +19.9   +237.0  +15.9   +296.4  +11.1
mbist    +82.6   +20.4   +236.7  +16.0   +296.3  +11.5
=======  ======  ======  ======  ======  ======  ======

The worst paths, from ``make run-report`` (build/report/worst_paths.txt)::

    setup  func  SS   worst +82.5 ps
      u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[3].u_sram.u_macro/addr_in[3]
    setup  capture  SS   worst +54.5 ps
      u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[0].u_sram.observe[23]$_DFF_P_/D
    hold  func  FF   worst +11.5 ps
      scan_in[0] -> u_engine.u_order_store[0].u_sram.observe[48]$_DFF_P_/SI
    hold  shift  FF   worst +11.1 ps   (the same path)

``probe_handle`` is the netlist's name of the insert unit's original handle
register, which drives the free map's 1,024-to-1 probe. The worst setup
paths in func and capture run from its bit 0 through that probe into the
address and observe pins of the order-store macros, not through the four
per-macro copies of the handle, which have slack to spare.

The other figures of the run were::

    power 58.73 mW on test=mbist at TT (macros 42.93 mW, clock 6.37 mW)
    drop VDD 1.608% (11.3 mV) at u_engine.u_buy_table[1].u_sram.u_macro, VSS 1.325% (9.27 mV)
    clock skew 35.0 ps, port skew 19.0 ps, clock slew 54.9 ps (limit 60)
    wire 435,652 um, 760,801 vias, 69,796 placed cells, utilization 55.2%

``make power-compare`` measured the sustained cascade beside the MBIST run
on this layout, at TT with the routed parasitics::

    test=workload, cascade 3,175 to 3,828 ns    57.52 mW (macros 42.78 mW)
    test=mbist, 888 to 9,136 ns                 58.73 mW (macros 42.93 mW)

The MBIST run draws 1.2 mW more, so it stays the workload of the drop
analysis, as in release 1.x.

The own checks gave:

- bumps-check and its bad case, final-check (0 failures), macro-cones
  (162 of 62,005 cells, 0.26%, reach only macro inputs; none are fed only
  from macro outputs) and its three cases: passed.
- scan-sim (12 chains of 554 or 555 flops, 755 shift cycles, 6,650 scan
  flops), scan-capture on all 12 macros, the STIL replay and the replay of
  the STIL with the masked capture, and each bad case: passed.
- mbist-replay on the final netlist::

      svf_replay: 8 scans compared, 0 mismatches
      svf_replay: MBIST_STATUS 0x003FFE, busy 0, done 1
      svf_replay: failing macros (0 of 12): none
      svf_replay: 5130 clk cycles from Update-DR of MBIST_RUN to done, 19983 to Capture-DR of the status read (limit 20000)

  mbist-replay-faults failed exactly the two planted macros
  (``u_buy_table[3]`` and ``u_sell_table[3]``, status 0x223DDE), and the
  wrong instruction code failed as intended.
- reset-x on the RTL failed to run: Icarus Verilog 13 stops while
  elaborating rtl/ste_walk.sv (lines 132 to 135), exit 6. Commit cb4ac87
  runs the same testbench on the synthesized netlist in ``make signoff``:
  9 passed, 0 failed, 3 skipped, both bad cases caught.
- check-liberty-model failed at all three corners, so its bad cases did not
  run. The rows that failed (model slack less flat slack, ps)::

      SS  setup derated  tap_tms         -17.3  pessimistic beyond 12 ps
      SS  hold  derated  tap_tms          +2.9  optimistic
      TT  hold  derated  gw_order_valid   +2.1  optimistic
      TT  setup derated  tap_tms         -14.0  pessimistic beyond 12 ps
      TT  hold  derated  tap_tms          +6.7  optimistic
      FF  hold  derated  gw_order_valid   +2.8  optimistic
      FF  hold  derated  tap_tms          +6.5  optimistic
      FF  hold  underated tap_tms         +1.5  optimistic

  Every other port of the ten groups came within the limits. In a session
  of its own at FF, the model's session read the hold slack of
  ``gw_order_valid`` at 17.8 ps derated and 38.4 ps underated, with the
  reference arrival at the port moving from 164.4 to 173.0 ps, so the arc
  took 12.0 ps of derate less the driver's 1.0 ps; flat timing lost 21.1 ps
  between the same two states.
- ``make run-report`` stopped at picture-ir, which still named release
  1.x's bump list and die (fixed in commit 61089a7, whose maps are below).

Liberty models written again
============================

The path reports of ``tap_tms`` at FF gave the cause. Flat timing, with the
sign-off driver at the port, reads the driver's delay into the pin's net at
35.7 ps and the input buffer's at 23.3 ps. The model's session had no driver
on data inputs and an ideal early edge, and read 47.1 ps from the pin
through the input buffer; the wrapper then adds the driver's lumped delay
into the pin capacitance, 20.9 ps. Pin to buffer output thus read 68.0 ps
through the model and 59.0 ps flat, so the hold arc was optimistic and the
setup arc pessimistic by about that much, the more the longer the net from
the pin to its buffer.

Commit f7e46b5 gives the data inputs the sign-off driver in the model's
session and takes the driver's lumped delay, and the derate that the chip
puts on it, back out of each setup and hold arc; the first session measures
those lumped delays. ``make views`` and ``make check-liberty-model
check-liberty-model-bad`` on R14's database then gave::

    check_liberty_model: PASS SS, 501 ports in 10 groups within +1/-12 ps derated and +1 ps underated
    check_liberty_model: PASS TT, 501 ports in 10 groups within +1/-12 ps derated and +1 ps underated
    check_liberty_model: PASS FF, 501 ports in 10 groups within +1/-12 ps derated and +1 ps underated
    check-liberty-model-bad: the faster gw_ack_valid arc was caught, derated and underated
    check-liberty-model-bad: the shorter gw_ack_ready setup arc was caught, derated

With derates, the models now read from +0.4 to -0.1 ps against flat timing
at every compared port (integration notes, section 5.3). The LEF and the
four SDCs came out equal to those of the first ``make views`` but for their
header line. The new views are committed, and ``signoff run --only
rebuilt`` passed 8 of 8 items with them.

.. image:: pictures/r14_routed.png

.. image:: pictures/r14_vdd_drop.png

.. image:: pictures/r14_vss_drop.png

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
