.. ==========================================================================
.. r12_release_1_1.rst : release 1.1, metal-only patch on release 1.0
.. ==========================================================================

=============================================
R12. Release 1.1
=============================================

Run R12 built release 1.1 in a clean clone with build/ linked to an empty
folder under /var/cache, at 14 threads (``FLOW_CPUS=0-13``). It ran in four
steps on one checkout, each of which skipped what the ones before had built.
The release sign-off started while the own checks of ``make signoff`` were
still running, after sign-off itself had ended.

=====================================================  ==========  ===========  =========
Step                                                   Commit      UTC          Wall time
=====================================================  ==========  ===========  =========
``make base-final``                                    687bf94     05:54-08:33  2 h 37 min
``make flow-patch flow-synth``                         ffa769e     08:46-09:25  39 min
``make signoff FLOW_CPUS=0-13 SIGNOFF_ARGS=--record``  b85bc68     09:27-10:57  1 h 30 min
``signoff run signoff/ste.toml --release``             ed8b7e1     10:46-11:24  37 min
=====================================================  ==========  ===========  =========

The commits between them change no input of the base stage, which is pinned
to commit 05ebd82, and none of the patch stage's inputs, whose sha1 stamp
(242d9a5f) ``make signoff`` found equal. Commit ed8b7e1 changes only
flow/mbist.mk (see below).

Release 1.0's final database came out equal to run R10's (sha1 0b35fbbe of
eco/6_final.odb, and 5efa25ba of base/6_final.odb), and the patch stage's
database equal to the trial run R11's at 6 threads (sha1 9829d391 of
patch/6_1_fill.odb), so the views committed from R11 were rebuilt byte for
byte.

Patch
=====

The cone comparison and the netlist trace agreed on 22 changed registers of
``ste_cascade``. From 6_patch.rpt::

    spare cells used
      spare_0_nor1   NOR2x1_ASAP7_75t_L   eco_halt_clear_halted = !(_000545_ | _000446_)
      spare_0_inv0   INVx1_ASAP7_75t_L    eco_halt_clear_halted_n = !eco_halt_clear_halted
    nets touched: _000545_ (QN of u_apb.halt_clear), _000446_ (QN of
      u_engine.u_cascade.halted), spare_0_low, and the two new nets
    pins moved from _000545_ to eco_halt_clear_halted_n: 10
    rerouted nets 3, router markers 0, route restarts 0

    corner   check   before (ps)   after (ps)
    slow     setup          11.4         10.8
    slow     hold            9.8          9.7
    fast     setup         283.0        283.6
    fast     hold            9.1          8.8

    worst slack through spare_0_inv0/Y: slow max 595.8, slow min 214.2,
      fast max 873.4, fast min 104.0 ps

Group 0 keeps six spare cells (an AO22, a buffer, an inverter, two NAND2 and
a NOR2, besides its flip-flop), and the other 30 groups keep all eight logic
cells. The report's slacks are the flow's own extraction. Sign-off's
``frozen`` check counted 0 cells added, removed, resized or moved and 30 nets
rerouted, the router having moved wires of neighbours to clear its markers.

Sign-off
========

``make signoff`` ended::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  faults       5 of 5 items passed, 911 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ste: 31 passed; not applicable: antenna, levels, record

The release run ended::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 516 s
    PASS  equiv        6 of 6 items passed, 556 s
    PASS  faults       6 of 6 items passed, 785 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ste: 32 passed; not applicable: antenna, levels

Figures against release 1.0 (run R10), from runs/signoff.csv:

==================================  ===========  ===========
Figure                              Release 1.0  Release 1.1
==================================  ===========  ===========
Worst setup slack (capture, SS)     +11.4 ps     +10.8 ps
Worst hold slack (FF)               +7.6 ps      +7.6 ps
Power, MBIST workload               50.10 mW     50.10 mW
Static drop VDD, VSS                1.38%, 1.42%  1.38%, 1.42%
Wire length                         383,024 um   383,167 um
Synthesized cells (files.synth)     57,015       57,427
==================================  ===========  ===========

The synthesized cell count is that of release 1.1's RTL, which ``equiv``
compares with the layout. The layout keeps release 1.0's cells.

The MBIST gate simulation on the patched netlist (sign-off ``gatesim``,
``test=mbist``, seed 1) printed::

    MBIST full run: 5311 clk cycles, status 000ffe
    MBIST macro 0 u_buy_table[0]: pass 1, fail 0
    ...
    MBIST macro 9 u_order_store[3]: pass 1, fail 0
    MBIST solid-only run: 2921 clk cycles

and ``test=clear_phase`` passed on the patched netlist from three random
starts and from all ones.

Own checks
==========

``make own-checks`` ran beside sign-off and passed (exit 0): the bump list
and its bad case, the database check of chains, lockup latches, SLVT share,
utilization, pins and macros (``check_floorplan: 0 failures, 0
warnings``), the macro cones and their three cases, the scan shift and
capture simulations, the STIL record and replay, each with its bad case, the
reset simulation and its bad cases, the database cases, and::

    check_liberty_model: PASS SS, 501 ports in 10 groups within +1/-12 ps
    check_liberty_model: PASS TT, 501 ports in 10 groups within +1/-12 ps
    check_liberty_model: PASS FF, 501 ports in 10 groups within +1/-12 ps
    check-liberty-model-bad: the faster gw_ack_valid arc was caught

The MBIST replays, run again on the patched netlist after ``make signoff``
(see below), gave::

    svf_replay: 8 scans compared, 0 mismatches
    svf_replay: failing macros (0 of 10): none
    svf_replay: 5130 clk cycles from Update-DR of MBIST_RUN to done, 19983 to Capture-DR of the status read (limit 20000)
    mbist-replay-faults: exactly the planted macros failed
    mbist-svf-bad: the replay failed on the wrong code as intended

The run report drew the routed layout and the static drop maps, now with a
scale in mV, from sign-off's output:

.. image:: pictures/r12_routed.png

.. image:: pictures/r12_vdd_drop.png

.. image:: pictures/r12_vss_drop.png

The worst setup path is unchanged from release 1.0 (build/report/
worst_paths.txt)::

    setup  capture  SS   worst +10.8 ps   sign-off +10.8 ps   difference +0.0 ps
      1    +10.8   286.7   242.1  1390.9  u_engine.u_insert.probe_handle[0]$_DFFE_PP_/QN -> u_engine.u_order_store[0].u_sram.observe[14]$_DFF_P_/D

What went wrong
===============

flow/mbist.mk still named the ECO variant of release 1.0, so in ``make
signoff`` the SVF replay and its two bad cases (and the replay that
sign-off's two MBIST faults run) read release 1.0's routed netlist.
Commit ed8b7e1 points them at the patch variant. The release run's faults
ran with it, and ``make mbist-replay mbist-replay-faults mbist-svf-bad`` was
run again on the patched netlist after ``make signoff`` (results above).

Not done
========

The release commit's ``make signoff`` did not start from an empty build
folder: the base stage ran at an earlier commit of the same checkout and was
found built by its stamp. No flow stage ran twice.
