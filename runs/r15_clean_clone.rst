.. ==========================================================================
.. r15_clean_clone.rst : R14's flow repeated in a clean checkout
.. ==========================================================================

==============================================
R15. R14's flow repeated in a clean checkout
==============================================

Run R15 ran ``make signoff FLOW_CPUS=7-13 SIGNOFF_ARGS=--record`` (seven
threads, as R14) in a clean clone of commit 567fe0a, with build/ linked to
an empty folder under /var/cache, from 21:54 UTC. Commit 567fe0a has the
flow inputs of 6e1e50b and the views of R14. It was made to learn whether
the flow repeats R14 exactly from nothing, which the release run of 2.0
needs, since that run's views must equal the committed ones. It is not a
release run: its own checks include the RTL reset simulation and the
Liberty models of the flow before commit f7e46b5, which fail (run R14).

Global routing, detailed routing (22,126, 3,681, 3,085, 72, 3, 3 and 0
violations over its iterations) and the final stage repeated R14. The
databases came out equal to R14's by sha1::

    base/6_final.odb   5a7476b18902   equal
    base/6_final.def   f4ef350a2c92   equal
    base/6_final.v     f826c2e910fe   equal
    eco/6_final.odb    31c137aee6e6   equal

The merged GDS files differ in their bytes (6_final.gds 803306f6 against
6d1064bd); they are streamed from equal databases, and sign-off's drc
check compares a GDS with its own database. ``2_floorplan.odb``,
``3_place.odb`` and ``4_cts.odb`` were equal too, and ``5_1_grt.odb``
differed in its bytes while its log gave the same figures line for line.

Sign-off of the clone, with views written in it, gave ``rebuilt`` 8 of 8
(the views committed at 567fe0a were written again byte for byte), and
placement, size, structure, grid, design, crossings, equiv, bench, macros,
coverage, lvs, parasitics, electrical, corners, slack, gatesim, exceptions,
constrained, clocks, sdc, drc, power, mutants, routing, ir, rtl and goals
passed (levels not applicable). The run was stopped at 02:10 UTC, when the
working session ended, while sign-off's project faults ran, so faults and
record have no verdict and its own checks were not read.
