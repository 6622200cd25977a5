.. ==========================================================================
.. r11_patch_trial.rst : trial of the release 1.1 patch on run R10's database
.. ==========================================================================

===============================================
R11. Trial of the metal-only patch
===============================================

Run R11 tried the patch stage of release 1.1 and the sign-off configuration
with its ``[frozen]`` section before the release run. Its start was a copy of
run R10's flow folder, whose databases are those of release 1.0 (R10 built
them from flow inputs equal to those of commit 05ebd82), stamped as
``make base-final`` output. The patch ran at 6 threads, so its routing is
not the one that the release run repeats at 14.

The cone comparison and the netlist trace agreed on 22 changed registers of
``ste_cascade`` (``halted``, ``band_halt``, ``count_halt``, ``cascade_open``,
``reopen``, ``band_check`` and ``elections[15:0]``), all of which read the
clear through the QN net of ``u_apb.halt_clear``. The patch joined
``spare_0_nor1`` and ``spare_0_inv0``, moved ten pins from that net to the
inverter's output and left the scan input of ``u_apb.elect_limit[12]`` on it.
The detailed router began with 46 markers around the new wires and ended
with none after three iterations (47 min in all). From 6_patch.rpt::

    corner   check   before (ps)   after (ps)
    slow     setup          11.4         10.8
    slow     hold            9.8          9.7
    fast     setup         283.0        283.6
    fast     hold            9.1          8.8

These slacks are the flow's own extraction. Sign-off of the trial database
ended with every check but two passing::

    PASS  frozen       7 of 7 items passed, 393 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  gatesim      24 of 24 items passed, 1687 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL ste (not signed off): 30 passed; failed: rebuilt, faults; not applicable: antenna, levels

``frozen`` counted 0 cells added, removed, resized or moved and 30 nets
rerouted, more than the 3 whose wires the stage removed, because the router
moved wires of neighbours to clear its markers. Sign-off's worst slacks were
setup +10.8 ps (capture, SS) and hold +7.6 ps (func, FF), and ``record``
found every figure of run R08 within its 2% band. The own checks passed.

The two failures were expected or fixed before the release run:

- ``rebuilt`` compared release 1.0's committed views with views built from
  the patched database.
- ``faults`` could not run the three database faults, because the project
  had grown past 3 GB with release 1.0's build inside it, and sign-off's copy
  left out the base netlist (1_2_yosys.v) that ``make final-check`` reads.
  The faults now name it in their ``needs``.
