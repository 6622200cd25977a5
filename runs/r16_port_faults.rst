.. ==========================================================================
.. r16_port_faults.rst : ste1024 with four faults at the ports mended
.. ==========================================================================

==================================================
R16. ste1024 with four faults at the ports mended
==================================================

Four faults of the RTL of commit 2ee2403 (release 2.0 in progress, the
design of run R14) were seen at the ports of ``ste``. Each was mended at
its cause in the RTL of commit a02497f, and each has a case in the
project's own testbench or four-state reset simulation, added at commit
7750315, that fails on the RTL before the mend and passes after it. Since
the mends change the netlist, run R16 is a new layout of the whole block
from synthesis, on eight pinned cores (``FLOW_CPUS=0-7``) in a clean clone
with build/ linked to an empty folder, on the outline frozen in run R13.

The faults and their mends
==========================

A stale APB request after the resets
  Rule: the resets can be asserted in any combination and order, each at
  its minimum length, and ``rst_n`` sets every register to its reset value
  (Goosefish-STE interface specification, section 2.2). Seen: with the
  bridge's request flip-flop at 1 over a write of ``ELECT_LIMIT`` at
  power-up and all three resets together at their minimum lengths, the
  core left its reset at 7.2 ns and performed the write, since the bridge's
  request is cleared only by ``presetn`` through the ``pclk`` synchronizer,
  which acts at 26.5 ns. An APB read of ``ELECT_LIMIT`` after the resets
  returned 0x00000002, and with every flip-flop unknown at power-up the
  outputs stayed unknown through the four configuration registers. Cause:
  the core performed any synchronized request as soon as its own reset
  ended. Mend: ``presetn`` also enters a two-stage synchronizer of ``clk``
  (``u_apb_reset_core``), and the core performs no access while that
  synchronizer holds the bridge's reset or in the first cycle after its own
  reset. The bridge's request and its synchronized copy are low before the
  synchronized ``presetn`` ends, so no access is performed that the APB did
  not make, whatever state the flip-flops came up in, once ``presetn`` has
  fallen no later than ``rst_n`` rises.

``SCAN_MODE`` and ``MBIST_RUN`` half a ``tck`` cycle late
  Rule: IEEE 1149.1 latches the parallel outputs of a data register on the
  falling ``tck`` edge in Update-DR and the instruction on the falling edge
  in Update-IR; ``SCAN_MODE`` and ``MBIST_RUN`` update on Update-DR
  (interface, section 7.1). Seen: MBIST took the core 21 to 22 ``clk``
  cycles after the falling edge in Update-DR at 25 MHz, and ``trst_n``
  falling between that edge and the next rising edge left no run. Cause:
  the update flip-flops and the instruction register were loaded on the
  rising edge that leaves Update-DR and Update-IR. Mend: the instruction,
  ``test_mode``, ``mbist_request`` and ``mbist_solid_only`` are loaded on
  the falling ``tck`` edge, as the TDO flip-flop already was.

``MBIST_STATUS`` done with no pass or fail bit after ``rst_n``
  Rule: done reads 1 only with one pass or fail bit for every macro
  (interface, section 7.2, phase table). Seen: with ``rst_n`` pulsed within
  two ``tck`` cycles before a Capture-DR of ``MBIST_STATUS`` after a passed
  run, the capture read 0x0000002 (done, no bits). Cause: the held status
  was reloaded from the live bits at every ``tck`` edge while the
  synchronized done stayed high, which it does for up to two edges after
  ``rst_n`` clears done, pass and fail together. Mend: the bits are loaded
  once, at the edge at which the synchronized done rises, and done is taken
  only with a bit for every macro.

A band halt as the quiet time ends closed its cascade
  Rule: a halted cascade does not close by quiet time (interface, section
  5.5). Seen: a print outside the band transferred ``QUIET_CYCLES`` - 4
  cycles after the last accepted election halted the block with
  ``STATUS`` 0x33, cascade-open bit clear, in place of 0x3B. Cause: the
  quiet-time close was formed without the band and count limits of the
  same cycle. Mend: a band or count limit reached in a cycle blocks the
  close in that cycle, so the halted cascade stays open.

The new cases (commit 7750315) are ``stale_apb_write`` in ``test=resets``,
``mbist_update_edge`` and ``mbist_status_reset`` in ``test=mbist``, and
``quiet_end_sweep`` in ``test=directed`` of tb/ste_tb.sv, and the
stale-write power-up and its bad case ``reset_x_late_presetn`` of the
four-state reset simulation. On the RTL of commit 2ee2403 the first read
``ELECT_LIMIT`` as 2, the second measured 22 ``clk`` cycles from the
falling edge to the start (limit 6), the third read 0x0000002 and the
fourth 0x33; on the RTL of commit a02497f all pass (5 cycles to the start).

Flow
====

Run R16 ran ``make flow-eco FLOW_CPUS=0-7`` in a clean clone of commit
a02497f (flow inputs equal to those of 7750315), with build/ linked to an
empty folder under /var/cache, from 12:42 UTC. The synthesis report and the
generator gave the following lines::

    65743 1.27E+04 cells
    Chip area for module '\ste': 12723.852900
    floorplan: die 113.94 x 227.88 um, cells 7705 um2 with scan, macros 5618 um2, utilization 0.528

Placement reported the following lines at the slow corner, with ideal
clocks, OCV derates and 36 ps of uncertainty, under the flow's merged
constraints::

    slow corner worst setup slack 85.9 ps
    u_engine.u_cascade.quiet_timer[8]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1144.98 1059.08   85.90 (MET)

The worst placed path runs from ``mt_elect_ready`` (482 ps of input
budget) through eleven cells into the quiet timer, a path of the func
mode. Its RTL did not change: the accepted election loads the quiet timer,
as before. Synthesis gave it eleven levels of logic, among them an
``INVx1`` driving four loads at a 157 ps slew and a ``NAND2x1`` driving
nine at 146 ps. The plan's rule that
routing starts only with at least +100 ps of setup slack at placement at SS
in func (specification, section 9.3) is therefore not met by this run
(R14: +121.5 ps). The run was routed, since global routing had no
overflow and read +20.1 ps after its repair, against R14's +23.6 ps;
sign-off's timing of the routed layout is the measure. On the routed
layout the path reads +55.8 ps in func at SS, 1 ps behind the worst.

The clock tree and its repair gave the following lines::

    slow corner worst setup slack 20.5 ps, worst hold slack 29.8 ps
    fast corner worst setup slack 255.2 ps, worst hold slack 19.9 ps
    Inserted 6320 hold buffers.

Before repair the worst setup path, at -168.3 ps with the repair's margin,
again ran from ``scan_en`` into the scan-enable pins of the APB flip-flops,
a path of the flow's merged constraints alone.

Global routing overflowed nowhere and used 23.3% of the resources, with
546,656 um of wire, and read +20.1 ps of setup slack after its repair (20
cells resized, 1 buffer, 47 hold buffers).

Detailed routing ended with no violation after 40 min 49 s on eight cores,
through the following counts of its iterations::

    Number of violations = 22990
    Number of violations = 3599
    Number of violations = 2695
    Number of violations = 60
    Number of violations = 7
    Number of violations = 6
    Number of violations = 6
    Number of violations = 0
    Total wire length = 433223 um.
    Total number of vias = 757526.

The flow's final report, with its own extraction and the merged
constraints, gave the following lines at the slow corner::

    worst slack max 35.96
    tns max 0.00
    Design area 13897 um^2 55% utilization.

ECO stage
=========

The ECO stage times the routed layout with sign-off's extraction. Its
first pass, with slew and load margins of 10%, read::

    [INFO FLW-0941] Before ECO, slow corner: worst setup 36.0 ps, worst hold 22.8 ps
    [INFO FLW-0941] Before ECO, fast corner: worst setup 220.9 ps, worst hold 14.0 ps

and found one net over 90% of the slew limit: a net of 101 pins, driven by
a placement buffer, whose worst pin (``_095356_/B``) sign-off's electrical
check read at 0.291 ns at the fast corner against 0.32 ns, with no pin of
the layout over the limit. The stage split it with a ``BUFx24`` (net of 88
pins), and its detailed route, after one restart on DRT-1231 at a pin of an
untouched net, ended with 70 router markers (50 metal spacing, 9
end-of-line keep-out, 8 shorts, 2 cut spacing, 1 cut short), 22 of them on
the new net and most of the rest between clock nets and the rails. The
route took 34 minutes.

Commit 19c7802 sets the stage's slew and load margins to 5%, since it
repairs on sign-off's own parasitics and a repair on a routed layout costs
a reroute of its nets. The stage then ran again on the same routed
database and found nothing to repair::

    changes                     0
    corner   check   before (ps)  repaired (ps)  routed (ps)
    slow     setup          36.0           36.0            -
    slow     hold           22.8           22.8            -
    fast     setup         220.9          220.9            -
    fast     hold           14.0           14.0            -

Views and sign-off
==================

The hand-off views were written from the final database and a
parasitics-only sign-off run of it (``signoff run --only parasitics
--out build/signoff/views-input``, then ``make views``), and committed
(commit ac20ac0). The LEF differs from R14's in its header line alone.

``signoff run signoff/ste1024.toml --record`` then ran on the same build
(commit 8f27f1f, 28 minutes on eleven cores) and gave::

    SIGNOFF PASS ste1024: 30 passed; not applicable: frozen, antenna, levels, record
    N/A   record       21 figures were written to runs/signoff.csv, not compared

A first run of it, at commit 19c7802, was stopped after its crossings check
failed: synthesis merges the bridge's core-held flag (``core_held``) and
the core's delayed reset (``reset_late``), two registers of rtl/ste_apb.sv
loaded from the same reset, into one named ``u_apb.reset_late``, so the
crossing into the ``pclk`` synchronizer had no entry and the entry for
``u_apb.core_held`` matched nothing. Commit 8f27f1f names the merged
register in the synchronizer entry, and the run above passed crossings 14
of 14.

Once the recorded figures were committed (commit 2760d62), ``signoff run
signoff/ste1024.toml --release`` ran on the same build (32 minutes) and
gave::

    PASS  faults       6 of 6 items passed, 478 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ste1024: 31 passed; not applicable: frozen, antenna, levels

This is not the release run of 2.0, which the README defines as one
``make signoff`` of a single commit in a clean checkout followed by
``--release``: R16's stages ran at commits a02497f to 1f5e675.

In the run with ``--record``, every check passed: lock, rebuilt (8 of 8 with the committed views),
placement, size, structure, grid, design, crossings, lvs (0 shorts, 0 of
69,464 nets open), parasitics, electrical, corners, slack (84 items),
equiv, coverage (99.72% of lines, 99.02% of branches), macros, bench (17 of
17), exceptions, constrained, clocks, sdc, power, gatesim (24 runs), drc (0
violations of 258 rules), ir, mutants (93.3% and 90.0%, the same four
survivors as before), routing (0 violations), rtl, goals and the five
project faults.

The worst slack of each mode and corner, from sign-off's report.json, is
given in the following table (ps).

=======  ======  ======  ======  ======  ======  ======
Mode     Setup   Hold    Setup   Hold    Setup   Hold
         SS      SS      TT      TT      FF      FF
=======  ======  ======  ======  ======  ======  ======
func     +54.8   +24.1   +227.2  +20.3   +288.2  +11.8
shift    +898.1  +22.8   +990.4  +17.4   +1043.8 +14.1
capture  +36.0   +22.8   +227.4  +17.4   +288.3  +14.1
mbist    +66.1   +24.1   +227.2  +20.3   +298.5  +11.8
=======  ======  ======  ======  ======  ======  ======

The worst paths, from ``make run-report`` (build/report/worst_paths.txt)::

    setup  func  SS   worst +54.8 ps
      u_engine.u_insert.level[2]$_DFFE_PP_/QN -> u_engine.g_side[1].u_sweep.occupancy[307]$_SDFF_PP0_/D
      mt_elect_ready -> u_engine.u_cascade.quiet_timer[8]$_SDFFE_PP0P_/D (second, +55.8 ps)
    setup  capture  SS   worst +36.0 ps
      u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[0].u_sram.observe[9]$_DFF_P_/D
    hold  func  FF   worst +11.8 ps
      apb_pwdata[21] -> u_apb.request_data[21]$_DFFE_PP_/D

The worst func path runs from the insert unit's level register into the
occupancy bits of the sell sweep, and the quiet-timer path of placement
follows 1 ps behind it. The worst capture path is again the probe path of
R14, from the insert unit's original handle register through the free
map's probe into an order-store wrapper's observe register.

The other figures of the run were::

    power 58.70 mW on test=mbist at TT (macros 42.94 mW, clock 6.40 mW, leakage 1.64 mW)
    drop VDD 1.610% (11.3 mV) at u_engine.u_buy_table[1].u_sram.u_macro, VSS 1.323% (9.26 mV)
    clock skew 33.8 ps, port skew 16.6 ps, clock slew 53.7 ps (limit 60)
    mean clk arrival at the port registers 293 ps SS, 217 ps TT, 174 ps FF
    wire 433,224 um, 757,526 vias, 69,498 placed cells, utilization 55.1%

``make power-compare`` was not run on this layout; the MBIST run stays the
workload of the drop analysis, as measured on R14 (58.73 against the
cascade's 57.52 mW).

Own checks
==========

``make -k own-checks`` ran on the same build at commit ac20ac0, beside the
first sign-off run and then the second, with the parasitics of the views'
sign-off run (``SIGNOFF_OUT=build/signoff/views-input``):

- bumps-check and its bad case, final-check (0 failures; utilization
  0.551; chains 554 and 555, spread 0.18%; 246 SLVT cells of 69,498,
  0.35%), macro-cones (187 of 61,760 cells, 0.30%, reach only macro
  inputs; none are fed only from macro outputs) and its three cases:
  passed.
- scan-sim (12 chains of 554 or 555 flops, 755 shift cycles, 6,652 scan
  flops, 2 lockup latches), scan-capture on all 12 macros, the STIL replay
  and its masked-capture replay, and each bad case: passed.
- reset-x-gates: the idle and the stale-write power-ups passed (11
  passed, 0 failed, 2 skipped each; ``ELECT_LIMIT`` read 0 after the
  resets), and the three bad cases were caught.
- check-liberty-model at SS, TT and FF passed (501 ports in 10 groups),
  and both bad cases were caught.
- mbist-svf stopped: the writer's trace from each ``MBIST_STATUS`` hold bit
  to its controller register found all 24 pass and fail registers, since
  each hold bit is now loaded only when every bit is complete. Commit
  1f5e675 traces each bit past the qualifier that all of them share, and
  ``make mbist-replay mbist-replay-faults mbist-svf-bad`` then passed::

      svf_replay: 8 scans compared, 0 mismatches
      svf_replay: MBIST_STATUS 0x003FFE, busy 0, done 1
      svf_replay: failing macros (0 of 12): none
      svf_replay: 5113 clk cycles from Update-DR of MBIST_RUN to done, 19983 to Capture-DR of the status read (limit 20000)

  The run takes 17 ``clk`` cycles fewer from Update-DR than on R14 (5,130),
  half a ``tck`` cycle, since the request now rises at the falling edge.
  mbist-replay-faults failed exactly the two planted macros (status
  0x223DDE), and the wrong instruction code failed as intended.

.. image:: pictures/r16_routed.png

.. image:: pictures/r16_vdd_drop.png

.. image:: pictures/r16_vss_drop.png

The results are compared with run R14 in the following table.

=======================  ==========  ==========
Figure                   R14         R16
=======================  ==========  ==========
Cells (synthesis)        65,890      65,743
WNS placed (ps)          +121.5      +85.9
WNS after tree (ps)      +17.1       +20.5
Hold buffers             6,342       6,320
Global route, after
repair (ps)              +23.6       +20.1
Detailed route           1 h 52 min  41 min
                         (7 cores)   (8 cores)
Router markers           0           0
ECO changes              0           0
Setup, sign-off (ps)     +54.5       +36.0
Hold, sign-off (ps)      +11.1       +11.8
Power, test=mbist (mW)   58.73       58.70
Drop VDD, VSS (%)        1.61, 1.32  1.61, 1.32
Sign-off                 FAIL        PASS
                         (record)
=======================  ==========  ==========

.. image:: pictures/r16_placed.png
