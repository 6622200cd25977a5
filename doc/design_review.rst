.. ==========================================================================
.. design_review.rst : plan review findings and their cover
.. ==========================================================================

=========================
Goosefish-STE plan review
=========================

1. Findings
===========

The plan was reviewed against the requirements by readers who had no part in
it, each working concrete cases through it. Each finding has its failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named by their plusargs, and a directed case inside a run by
its task name in tb/ste_tb.sv. Every bench run named in sections 1 to 4
passed on the RTL of release 1.1 (commit ed8b7e1), at 768 ticks.

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R1
     - high
     - An insert checked before it commits is crossed by a print in between and is never elected. The sweep reads a level word before the insert writes it and leaks the new entry.
     - Crossing checked in the commit cycle, with the level word and occupancy bit written there. The walk is busy from the first level-table read of a crossed level, no sequence starts while a level is pending, and the walk wins ties.
     - ``test=directed``, case ``case_r1`` (inserts committing in each cycle within ten cycles of a crossing print, same level and bank, both sides)
   * - R2
     - high
     - One-lot stops at rising prices each open a new cascade, so neither the band nor the count halt fires.
     - A cascade stays open until a quiet time with no crossing and no accepted election.
     - ``test=random +seed=3`` (matcher model returning elections as prints, two band and four count halts with their clears), ``test=workload``
   * - R3
     - high
     - 1,024 insert-and-cancel pairs at an uncrossed level fill the order store.
     - Cancelled entries are counted and freed by an idle-time reclaim pass. A full store has its own status.
     - ``test=directed``, case ``case_r3_r4`` (over 1,024 cancel-and-replace pairs, then accepted inserts and a crossing that elects only live stops)
   * - R4
     - high
     - A cancel waiting while its order is elected matches the next order in the same entry.
     - Tag assigned from a running insert count and returned in the acknowledgment, rotating free map.
     - ``test=directed``, case ``case_r3_r4`` (cancel after the election and reuse of its entry gives ``NOT_FOUND`` and leaves the new order intact)
   * - R5
     - high
     - Throughput figures are undefined under tombstones and read from one run only.
     - Figures defined on order-store reads and admitted events, goals on the worst over all runs, and the MBIST run fails beyond 20,000 cycles.
     - every run prints its figures, ``test=mbist`` fails on a missed bound. The run on the routed netlist comes with the first full sign-off.
   * - R6
     - high
     - The buy watermark stays at an old high, so a stop above a falling market is rejected as crossed.
     - Watermark and cursor are set to the last print when no crossed level of the side is pending.
     - ``test=directed``, case ``case_r6`` (rise, fall, and an insert between the last print and the old high)
   * - R7
     - high
     - A reset of one domain alone toggles the MBIST start and runs MBIST in mission mode.
     - Level request cleared by ``trst_n``, started on its synchronized rising edge, history flop loaded during ``rst_n``.
     - ``test=resets`` (``trst_n`` alone and ``rst_n`` alone after an MBIST run, and both around the start crossing)
   * - R8
     - high
     - MBIST started in mid-traffic corrupts the ladders while the ports stay ready.
     - The core is held in reset with every port not ready, and restarts empty after done.
     - ``test=directed``, case ``case_r8``, and ``test=mbist``
   * - R9
     - high
     - A print beyond the window elects an edge stop that the price never reached, and a base write re-prices resting stops.
     - Levels with sentinels, a base write refused unless both ladders are empty, and exact 33-bit price differences.
     - ``test=directed``, cases ``case_r9`` and ``case_wide``
   * - R10
     - high
     - APB flip-flops cannot shift on the core clock pin.
     - The ``pclk`` tree is fed from ``clk`` through ``ste_clock_mux`` in test mode.
     - ``make scan-sim`` (flow/scan_sim), which sets SCAN_MODE through the TAP and shifts a pattern through all 12 chains of the routed netlist; every chain measured its planned length in runs R04 and R05, including the chain whose APB flops sit behind the clock mux
   * - R11
     - medium
     - Port budgets are missing in some modes, and some ports have no driver or load.
     - Every port entry lists all four modes, one driver for every input, loads on every output.
     - ``signoff run --early`` in CI on all four modes, and the full sign-off of runs R04 and R05, whose slack, clocks, sdc, constrained and exceptions checks passed in all four modes at the slow, typical and fast corners
   * - R12
     - medium
     - The locked 100,000 cells let the size check pass at three times the estimate.
     - None. The ceiling is twice the estimate because synthesis settings move the count by half. The sizing rule and the 52% outline hold the size.
     - cell count of each synthesis in the table of runs

2. Second review
================

A second reading of the plan found six more cases, listed in the following
table. Each held for the plan as written, and each fix is in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - S1
     - high
     - Reclaim frees a head entry before the level word is written back, and an insert to another level takes it, so a walk follows the wrong list.
     - Each reclaim step writes the level word in the same atomic sequence before it frees the entry, and restarts the level after any other sequence.
     - ``test=review``, case ``review_reclaim``
   * - S2
     - high
     - Stops still crossed after a cleared halt are elected outside any cascade, with no count or band.
     - Clearing the halt with crossed stops pending opens a new cascade with the last print as reference.
     - ``test=review``, case ``review_halt_resume``
   * - S3
     - high
     - Matcher back-pressure longer than the quiet time closes a running cascade, so the count limit fails.
     - The quiet timer is held while any crossed level is pending or walked or an election waits.
     - ``test=review``, case ``review_backpressure``
   * - S4
     - high
     - A cancel cannot find the level whose tombstone bit it must set.
     - A tombstone count replaces the per-level bitmaps, and reclaim visits the occupied levels in rotation.
     - ``test=review``, case ``review_cancel_levels``
   * - S5
     - high
     - After the window moves, the watermarks hold the old window's levels and misjudge inserts.
     - The last print's full price is kept and both watermarks are recomputed on a base write.
     - ``test=review``, case ``review_window_move``
   * - S6
     - high
     - Cancelled orders fill the store during a halt, when reclaim cannot run, and back-to-back sequences starve reclaim outside one.
     - An insert with no free entry waits for reclaim while cancelled entries remain, and reclaim runs while halted.
     - ``test=review``, case ``review_tombstone_fill`` (during a halt), and ``test=directed``, case ``case_r3_r4`` (outside one)

3. Review of run R05
====================

A review of the routed layout and sign-off of run R05 found six more cases,
listed in the following table. Runs are those of runs/runs.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - L1
     - high
     - In shift and capture the ten macros are in no chain. Their read data is unknown in the capture cycle and their address, write data and enables reach no flop, so the find-first that drives the level-table address, the bank select and the order-store read path of the pointer loop are neither controllable nor observable. In R05, 1.95% of the cells reach only macro inputs and 0.60% are fed only by macro outputs.
     - An observe register in each SRAM wrapper captures the XOR of address, write data and enables in test mode and drives the read data in place of the macro (commit 06420cb). The shares fall to 0.43% and 0.00%.
     - ``make macro-cones`` (flow/macro_cones.py, fails above 1%) on R05 and on the closing run; ``make scan-capture``, in which the values at every wrapper's inputs are unloaded from the chains after one capture
   * - L2
     - high
     - Static drop on VDD is 2.65% against 2.4% at the top order-store macro, 28 um east of the nearest VDD bump column.
     - The top grid is drawn from an assumed bump grid, offset from the block's origin as the specification's power section gives (VDD at x = 2.65 + 50i, y = 30.3 + 50j um, VSS at x = 27.65 + 50i, y = 5.3 + 50j um). Each bump line carries a bus of five 2 um M8 or M9 straps at 5 um pitch, so both rails cross on their bumps (commit e0cc41b). flow/bump_sources.py derives sign-off's source list from the grid and fails on a bump that lands off a crossing.
     - Sign-off ``ir`` on the routed closing run R08: VDD 1.38%, VSS 1.42% against 2.4%. The VDD drop map is in that run's record.
   * - L3
     - medium
     - Sign-off adds the specification's macro power (1.6 mW for each 256x64, 1.0 mW for each 256x32) to each macro's Liberty power, whose clock pin alone gives about 2.2 mW at 830 MHz. R05 counted 36.2 mW of macro power against the 12.4 mW of the specification.
     - None in the design. The locked check is stricter than the requirement and stays so. The specification and the README say what is counted.
     - Sign-off ``power`` in run R08: 50.1 mW in all, of which 36.2 mW is macro power as counted (power is recorded, not bounded). ``make power-compare`` gives the cascade workload beside the MBIST workload in the run record.
   * - L4
     - medium
     - No spare cells and no ECO stage, so a late fix needs a new placement.
     - flow/spares.tcl places 31 spare groups after global placement, each of two inverters, two NAND2, two NOR2, a buffer, an AO22 (the mux) and a flip-flop, with inputs tied low and every cell but the flip-flop set dont_touch (0.5% of the cells). flow/eco.tcl is a stage of every run on the routed database. It reads sign-off's slow and fast parasitics, repairs slew, load, setup and hold with 5 ps margins, routes the changed nets incrementally, fills and writes a new final database, and records what it changed in 6_eco.rpt.
     - Run R08: 31 spare groups (279 cells) reported at global placement. 6_eco.rpt records one change (a cell swapped to a faster threshold voltage, slow-corner setup from +1.0 to +11.4 ps after the incremental route, 0 router markers), and sign-off reads the ECO stage's database.
   * - L5
     - medium
     - The run records give no worst paths, and the README picture shows supply straps and routing more than the design.
     - flow/worst_paths.tcl writes the five worst setup paths at the slow corner (func and capture) and the five worst hold paths at the fast corner, one corner a session, from sign-off's parasitics. flow/picture_placed.py draws the placed design with the macros labelled and the units coloured, without the supply mesh.
     - ``make run-report`` after sign-off in run R08. The worst paths and the routed picture are in that run's record, and the placed picture is the README's.
   * - L6
     - low
     - Hold is +1.4 ps at the fast corner in R05, on top of the 8 ps hold uncertainty, which leaves nothing for the drop in hold that flat timing at the top level can bring.
     - The flow repairs hold to 20 ps (was 10 ps), and the ECO stage repairs hold again on sign-off's parasitics. No uncertainty or derate was added.
     - Sign-off ``slack`` in run R08: worst hold +7.6 ps (func and mbist, fast corner), and +9.1 ps in shift and capture. Setup stays at +11.4 ps or more.

4. Review of release 1.0
========================

A check of release 1.0 from a clean checkout on another machine, and the
change request that release 1.1 answers, found the cases listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - P1
     - high
     - A ``HALT_CLEAR`` that arrives while the cascade runs wins over a band or count limit reached in its ``clk`` cycle, skips the band comparison due in the next cycle, and reopens the cascade with a print still in the pipeline as its reference. A move beyond the band, or the election that reaches ``ELECT_LIMIT``, then passes without a halt, depending only on the phase of a register write.
     - A clear acts only on a halted block (interface specification, section 5.5, changed in release 1.1). The RTL change is one AND in the cascade control, made on release 1.0's layout with two spare cells (flow/patch.tcl).
     - ``test=clear_phase``, which sweeps the clear over every ``clk`` phase around a band-exceeding print and around the election that reaches the count. It fails on release 1.0's RTL and passes on release 1.1's, and it runs in sign-off's gate simulation of the patched netlist.
   * - P2
     - low
     - The README's targets table gave the level step as 2 cycles and the MBIST run as 5,311 cycles under "worst over all runs". Sign-off's worst figures, on which the goals are set, are 3 cycles (``bench_max_level_step_cycles``, run ``test=resets``) and 5,511 cycles (``bench_max_mbist_cycles``, run ``test=directed``). The figures given were those of the workload and MBIST runs.
     - The table gives sign-off's worst figure and names the bench run that gives it.
     - README of release 1.1, targets table.
   * - P3
     - low
     - A mutant that loads the sell sweep's read-ahead tail on the wrong condition (rtl/ste_sweep.sv, ``ahead_tail``) survives every bench run. The tail reaches the walk only when a level is taken from the read-ahead copy, and the walk uses it only in the word that a halt writes back. Nothing reads that stored tail as a pointer except an accepted insert. A written-back level stays crossed, so the sell watermark cannot follow the last print, every insert at that level commits as rejected (crossed) and drops the word it read, and an insert after the walk has emptied the level writes a fresh word without reading the old tail. Reset, an MBIST start and a ``WINDOW_BASE`` write (which needs both ladders empty) clear the ladders.
     - None. The mutant is equivalent at the ports, so no bench can kill it, and the design is not changed to remove it.
     - ``test=clear_phase``, case ``phase_sell_writeback`` (count halt on the second crossed sell level, which the walk takes from the read-ahead copy; inserts and a cancel while halted, time priority after the clear, and a re-crossing of the refilled level). The mutant survives it, as sign-off's ``mutants`` check reports.
   * - P4
     - medium
     - The slow-corner Liberty model was up to 10.0 ps optimistic at the acknowledgment and election outputs against flat timing of the block (runs R09 and R10), and a read-back over every port and corner found up to 17.1 ps at output hold. The model was written with no driver on the clock port, so the first clock-tree buffer saw a sharp edge and came out 11.9 ps fast (29.7 against 41.6 ps at the slow corner), the insertion to the output registers about 10 ps short. Each clock-to-output arc also held only the late arrival, which hold at the chip then read as the early one.
     - The model session keeps the BUFx2 driver on ``clk``, ``pclk`` and ``tck`` and takes its lumped delay back out of every clock arc. Each output gets a late and an early clock-to-output arc at its sign-off load, and data inputs get the driver's slew on late paths. ``make check-liberty-model`` now times every port at SS, TT and FF and fails on more than 1 ps of optimism.
     - ``make check-liberty-model`` in run R12 (worst optimism +0.05 ps) and ``make check-liberty-model-bad``, which fails the check with the ``clk`` to ``gw_ack_valid`` arc made 5 ps faster. With the chip's derates applied, input arcs take no derate, which is listed as open in the README.

5. Review of the derivative plan
================================

The plan of release 2.0, which builds the same RTL at 1,024 ticks with twelve
macros as level ``ste1024`` (Goosefish-STE specification, section 11), was
reviewed for faults at limits, mode changes and budgets that appear in the
move from 768 ticks and ten macros. Each case was checked against the files
that it names. The findings are listed in the following table. Their covers
are those of release 2.0. At commit 6e1e50b the bench covers of D1 and D3
passed, the placement of D4 reached +121.5 ps (run R14) and the floorplan
and bump checks of D5 passed on runs R13 and R14 before routing. In the
``make signoff`` of run R14 the covers on the routed layout ran and passed:
the SVF replay of all 12 macros, its fault case with exactly the two
planted macros failing, and the capture check on 12 wrappers (D2);
``equiv`` (D3); a worst routed setup slack of +82.6 ps in ``func`` at SS
(D4); the final database check and both bump checks (D5). Run R16, the
layout of the RTL of commit a02497f, passed the same covers on its routed
layout, with a worst routed setup slack of +54.8 ps in ``func`` at SS, but
its placement read +85.9 ps, so D4's cover of +100 ps at placement is not
met by that run. The release run of 2.0 has not been made.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - D1
     - medium
     - The testbench holds a window of 768 ticks and ten macros, and its fault run passes ``+faulty=188``, the fail bits of a layout with three banks a side. At 1,024 ticks it shifts 22 of the 26 bits of ``MBIST_STATUS`` and reads the two new pass bits as fail bits, so ``test=mbist`` fails, as does the first check of the window in the ``ID`` register.
     - The testbench's window and macro count follow the RTL default, the testbench stops at once when the window read from the ``ID`` register differs from its own, and the planted-fault mask is worked out from the macro names.
     - ``test=mbist`` and ``test=mbist_fault`` at 1,024 ticks, the latter with a data bit stuck in nine of the twelve macros, the fourth level-table bank of each side among them, and one macro of each group left passing. Both passed at commit 6e1e50b. The SVF replay's fault case plants the two fourth banks alone (status 0x0223DDE, Goosefish-STE test protocol, section 3.3).
   * - D2
     - high
     - The SVF writer and its replay hold ten macros and 22 status bits, and the scan capture check expects ten wrappers. On a good routed netlist with twelve macros the SVF program reports a mismatch on the two new pass bits, the replay finds four macros without a fail bit, and the capture check fails, so the TAP-driven MBIST exit criterion of the requirements fails.
     - The macro count and the status length come from the netlist trace and are passed to the SVF writer and to the capture check. The test protocol is written for twelve macros and 26 status bits.
     - ``make mbist-replay`` on the routed ``ste1024`` netlist with all 12 macros passing, ``make mbist-replay-faults`` with exactly its two planted macros failing, and ``make scan-capture`` on 12 wrappers
   * - D3
     - high
     - Setting 1,024 ticks only in the flow runs the testbench, coverage, mutants and equivalence on 768-tick RTL against a 1,024-tick netlist, so ``equiv`` fails. Changing the RTL default while signoff/ste.toml still builds level ``ste`` holds the new layout to the outline goal of release 1.x, and the floorplan generator stops at that outline.
     - The RTL default is 1,024 on the 2.0 line, and the tree's sign-off configuration is signoff/ste1024.toml. The locked signoff/ste.limits.toml stays for the lock check, and releases 1.0 and 1.1 are built from their own commits.
     - ``signoff run signoff/ste1024.toml --only lock,design,bench,coverage,mutants`` in CI (``make bench``), and ``equiv`` in the release run
   * - D4
     - high
     - At 1,024 ticks the worst placed path (run R01, +49.6 ps) runs from the walk's remaining count through about twenty logic levels into the write enable of a sell level table. Release 1.x lost about 80 ps of setup slack from placement (R03, +128.1 ps) to routed sign-off (R08, +48.5 ps in ``func``), and the same loss leaves the derivative about 30 ps negative.
     - The per-bank chip and write enables of the level tables are registered a cycle ahead of the access, or the path is cut at its cause. Routing starts only with at least +100 ps of setup slack at placement, at SS in ``func`` (Goosefish-STE specification, section 9.3).
     - The placed and routed worst-path reports of ``ste1024`` in the run records, with at least +100 ps at placement before routing starts
   * - D5
     - medium
     - With four level tables a side, the floorplan generator stops below a die width of 106.6 um and in narrow bands near 111 um. From 106.6 to 110.6 um it pushes the level-table rows against the west edge, which moves the wide-bus pins about 45 um toward the ends of the edge. For die heights from 230.3 to 232.4 um a VDD bump row falls where no M8 strap lies, and the bump list check fails.
     - The generator keeps a fixed west channel of at least 14 um before the level-table rows and places the south pins by the die alone, and it refuses an outline that leaves less. The generator and the bump check are run on a candidate outline before it is frozen. The frozen outline of 113.94 x 227.88 um leaves 15.66 and 15.72 um beside the rows and no VDD bump row above 180.3 um (Goosefish-STE specification, section 9.1).
     - The floorplan check (``make final-check``) and the bump check (``make bumps-check`` and ``make bumps-check-bad``) on the frozen ``ste1024`` outline, and the placed picture
   * - D6
     - low
     - The plan gives the level sentinels as -1 and ``WINDOW_TICKS`` in 11 bits. Read as two's complement this does not hold at 1,024 ticks, where 1,024 reads as -1,024.
     - The specification states the offset code of the level index that the RTL uses.
     - The statement of the offset code in the Goosefish-STE specification, section 5.2
