.. ==========================================================================
.. plan.rst : Goosefish-STE specification and implementation plan
.. ==========================================================================

===========================
Goosefish-STE specification
===========================

1. Design
=========

Goosefish-STE is the stop-order trigger engine of one traded contract in a
futures-exchange matching chip. The chip carries sixteen copies, one for each
actively traded contract. Resting stop orders sit in a buy ladder and a sell
ladder, each a window of ``WINDOW_TICKS`` price levels (768). Each ladder has
an occupancy bitmap in flip-flops and a level table in SRAM that holds the
head, tail and count of a time-ordered list of orders. The lists are linked
through a shared order store of 1,024 entries.

Trade prints from the matcher move the market price. Every level that the
price crosses is walked, and each live stop in it is elected and sent back to
the matcher as a market or limit order. The prints that those orders cause
come back as further prints, so a cascade runs until no stop is crossed or
cascade control halts it.

The block is implemented flat in ASAP7 as one level named ``ste``, at
830.08 MHz (1,205 ps), with ten SRAM macros. The core clock is the
53.125 Gb/s lane rate divided by 64, so gateway and matcher words cross into
the block with no rate FIFO. The ports, message formats, registers and the
behaviour seen at the ports are specified in the interface specification
(Goosefish-STE interface specification). This document specifies the inside
of the block.

2. Units
========

The block is divided into the units listed in the following table. Each is
one module in one file.

==================  =======================  ==================================================
Unit                Module                   Function
==================  =======================  ==================================================
Engine              ``ste_engine``           holds the units below, the macros, their collars
                                             and the sequence arbiter
Insert and cancel   ``ste_insert``           decodes orders, checks window and crossing at
                                             commit, allocates, tags, links at the tail,
                                             tombstones on cancel, acknowledges
Range sweep         ``ste_sweep`` (x2)       watermark and swept cursor, occupancy bitmap,
                                             masked find-first, level-table read ahead
Ladder walk         ``ste_walk``             walks a level's list one entry a cycle, frees
                                             entries, reclaims cancelled entries when idle
Election            ``ste_elect``            builds the election message, output FIFO
Cascade control     ``ste_cascade``          quiet-time cascade, band and count halts
Free map            ``ste_freemap``          1,024-bit free bitmap, prefetched find-first
                                             from a rotating start
APB                 ``ste_apb``              APB slave on ``pclk``, register file on ``clk``
TAP                 ``ste_tap``              IEEE 1149.1 controller and data registers
MBIST               ``ste_mbist``            March C- controller on all macros
Collar              ``ste_mbist_collar``     registers MBIST commands and compares read data
                                             beside each macro
Wrappers            ``ste_sram_256x32``      the only modules that instantiate kit cells or
                    and the other wrappers   macros (``ste_sram_256x64``, ``ste_clock_gate``,
                                             ``ste_clock_mux``, ``ste_sync``, ``ste_skid``)
==================  =======================  ==================================================

3. Memories
===========

3.1 Macros
----------

Every macro is a single-port ASAP7 fakeram. Read data is valid only in the
cycle after the read, and there is no write mask, so a partial update is a
read followed by a full-word write. The memories are listed in the following
table.

==================  ====================  =====  ==========================================
Memory              Macro                 Count  Address
==================  ====================  =====  ==========================================
Buy level table     ``fakeram7_256x32``   3      level[9:8] selects the bank, level[7:0]
                                                 the word
Sell level table    ``fakeram7_256x32``   3      as above
Order store         ``fakeram_256x64``    4      entry[9:8] selects the bank, entry[7:0]
                                                 the word
==================  ====================  =====  ==========================================

The order store has 1,024 entries at every window size. Only the level tables
follow ``WINDOW_TICKS``, one bank of 256 levels a side for each 256 ticks
(three to five banks a side for 768 to 1,280 ticks).

3.2 Entry formats
-----------------

A level-table word holds the list of one level, as given in the following
table. Bit 31 is unused.

=======  ========  =================================================
Bits     Field     Content
=======  ========  =================================================
30:21    head      entry of the oldest stop
20:11    tail      entry of the newest stop
10:0     count     entries in the list, live and cancelled
=======  ========  =================================================

An order-store word holds one stop, as given in the following table. All 64
bits are used.

=======  ============  ==============================================
Bits     Field         Content
=======  ============  ==============================================
63:54    next          next entry of the same level
53       tombstone     1 once the stop is cancelled
52       kind          0 market, 1 limit
51:32    quantity      20 bits
31:16    limit offset  signed, ticks from the stop price
15:0     tag           count of accepted inserts at insert time
=======  ============  ==============================================

The word holds neither side nor level. The walk knows both from the level
table it came from, and a cancel needs neither, because cancelled entries are
counted rather than marked by level (section 5.6).

4. Pipeline
===========

A print is accepted at edge 0, and the first election is accepted by the
matcher at edge 7 at the earliest. The eighth cycle of the requirements'
budget is left for the transport of the election message to the west edge.
The stages are listed in the following table.

=====  ===================================  ====================================================
Edge   Register loaded                      Work in the cycle before
=====  ===================================  ====================================================
0      print skid register                  port
1      level bound, watermark               price minus window base, clamp to the sentinels,
                                            compare with the watermark
2      32 group flags and in-group indices  range mask and bitmap, 32-bit find-first in each group
3      level index                          find-first over the group flags, index select
4      level-table read launched            bank decode, collar mux
5      order-store read launched            level-table data, bank select, head pointer to
                                            order-store address
6      election message                     order-store data, bank select, tombstone check,
                                            limit price add
7      accepted at ``mt_elect_*``
=====  ===================================  ====================================================

Within a level the next-entry pointer loop runs from the order-store output
through the bank select and one address mux (next pointer, held pointer, next
head, sequence address, collar address) to the next read's address in one
cycle. The loop carries no other logic. A stall holds a copy of the pointer and
selects it in the mux, so the loop itself is never gated.

While a level is walked, the sweep searches beyond the swept cursor and reads
the next level's table entry, so the next level's first order-store read
follows the previous level's last read within four cycles.

5. Rules between the units
==========================

5.1 Sequences and arbitration
-----------------------------

The order store and the level tables have one port each. An insert, a cancel
and a reclaim step each run as an atomic sequence of at most six SRAM cycles.
The walk counts as busy from the sweep's first level-table read of a crossed
level until no crossed level is pending. No new sequence starts while the walk
is busy or a crossed level is pending, except while the block is halted. A
running sequence finishes first, and the walk wins a tie. The halt write-back
uses the same arbiter.

5.2 Crossing and watermarks
---------------------------

Each side keeps a watermark and a swept cursor. A print raises the buy
watermark and lowers the sell watermark. The levels between the swept cursor
and the watermark are the crossed levels of that side. When no crossed level
of a side is pending, its watermark and cursor are set to the last print, so
a fall after a rise leaves no stale high mark (review finding R6). Both are
kept during a halt.

A print level runs from the sentinel -1, below the window, to the sentinel
``WINDOW_TICKS``, above it. These ``WINDOW_TICKS`` + 2 values do not fit an
11-bit two's complement number at 1,024 ticks, where 1,024 would read as
-1,024. The print decode, the watermarks, the cursors and the insert's
crossing check therefore hold a level as an unsigned offset code, the mark,
which is the level plus one. For a window of W ticks the mark is
ceil(log2(W + 2)) bits wide, which is 11 bits from 768 to 1,280 ticks. The
code is given in the following table.

=====================  ===========  ===========================
Level                  Mark         At 1,024 ticks
=====================  ===========  ===========================
-1, below the window   0            0
0 to W - 1             level + 1    1 to 1,024
W, above the window    W + 1        1,025
=====================  ===========  ===========================

The mark keeps the order of the levels, so every comparison between marks is
unsigned. The sentinels are never stored, so the occupancy bitmap, the
reclaim scan and the level tables are indexed by the level itself (bits
[9:0] at 1,024 ticks). Bit ``m`` of the bitmap is level ``m``, whose mark is
``m + 1``. The buy search therefore covers the bits from the cursor's mark up
to, but not including, the watermark's mark. The sell search covers the bits
from the watermark's mark minus one (bit 0 for mark 0) up to, but not
including, the cursor's mark minus one. The two sell bounds are held in
registers of their own, so that no decrement lies in front of the search.
After ``rst_n`` the buy watermark and cursor are mark 0 and the sell
watermark and cursor are mark W + 1.

An insert is checked for crossing in the cycle in which it commits, against
the watermark as updated by a print accepted in that same cycle. The
occupancy bit is written in that cycle and the level-table word in the next,
the acknowledge step. The sequence still holds the table port then, so no unit
can read the level between the two writes, and the crossing check ends in a
register rather than at the table enables. A crossed insert frees its entry
and is rejected (R1).

The block keeps the last print's full price. When the window base is written,
both watermarks and cursors are recomputed from that price before another
insert can commit. The base can be written only while both ladders are empty.

5.3 Back-pressure
-----------------

A low ``mt_elect_ready`` stops new order-store reads once the election FIFO has
no room for the reads in flight. Prints are never back-pressured.

5.4 Cascades and halts
----------------------

A cascade starts with the first print that crosses a level while none is
open. It stays open while any crossed level is pending or being walked or an
election waits, and for a quiet time after the last crossing or accepted
election. The quiet time is set over APB above the matcher's round trip, so
the band reference and the count carry across the round trips through the
matcher (R2). A halt stops the walk after the current entry, writes the rest of
the level back to its table, and asserts ``mt_halt``. Inserts, cancels and
reclaim run while halted. The APB clear closes the cascade, and a new cascade
opens at once if crossed stops are still pending.

5.5 Cancels and tags
--------------------

The tag is a 16-bit count of accepted inserts, returned in the
acknowledgment. A cancel carries handle and tag and tombstones the entry only
if it is allocated, live and holds that tag (R4). The free map allocates from
a rotating start.

5.6 Reclaim
-----------

A count of cancelled entries replaces the per-level tombstone bitmaps of the
plan, because a cancel cannot tell which level its entry is on. While the
count is not zero and the walk is idle or halted, a reclaim pass visits the
occupied levels of both sides in rotation. It walks a level from its table
word, and for each cancelled entry it rewrites the previous live entry's next
pointer (a full-word write of a word just read) or the head, writes the level
word back in the same sequence, and only then frees the entry. The occupancy
bit is cleared when no entry is left. Reclaim yields at an entry boundary to a
crossing print and to an insert or cancel, and restarts the level from its
table afterwards, because a held pointer may be stale. An insert that finds no
free entry waits while the count is not zero, so cancelled orders cannot fill
the order store (R3).

6. Clocks, resets and crossings
===============================

6.1 Clocks
----------

``clk`` comes from the chip's tree, ``pclk`` and ``tck`` from their own pins.
In scan shift and capture, ``ste_clock_mux`` feeds the ``pclk`` tree from
``clk``, selected by test mode, so the whole chain shifts on the core clock pin
and the APB logic is captured at speed (R10).

6.2 Resets
----------

Each domain has a synchronous reset taken from its pin through a two-stage
synchronizer, except the TAP, which ``trst_n`` resets asynchronously.
Synchronous resets keep every core flip-flop a plain D flip-flop, which has a
scan equivalent in ASAP7. SRAM contents need no reset, because the bitmaps and
the free map define what is valid. The minimum reset lengths and the effect of
each reset alone are given in the interface specification, section 2.

The minimum lengths are derived as follows. A synchronizer passes the
asserted reset after two edges, and one edge of synchronous reset clears every
flip-flop of the domain. The MBIST start history flop loads the synchronized
request while ``rst_n`` is asserted, which needs the request synchronizer's two
stages to settle inside the reset. Four cycles cover both with one cycle of
margin.

6.3 Crossings
-------------

The crossings are listed in the following table.

==========================  ========  ========  ===================================================
Crossing                    From      To        Scheme
==========================  ========  ========  ===================================================
Register access             ``pclk``  ``clk``   four-phase request and acknowledge through
                                                synchronizers, address and data held (qualified)
Read data, access error     ``clk``   ``pclk``  held until the acknowledge is seen (qualified)
Test mode select            ``tck``   all       static during test, set through the TAP first
MBIST start                 ``tck``   ``clk``   level request cleared by ``trst_n``, started on
                                                its synchronized rising edge
MBIST done and status       ``clk``   ``tck``   done through a synchronizer, status held
                                                (qualified)
Resets                      pins      each      reset synchronizer
==========================  ========  ========  ===================================================

The history flop of the MBIST start loads the synchronized request during
``rst_n``, so a reset of either side alone never starts MBIST (R7).

7. Test
=======

7.1 Modes
---------

The test modes follow the stuck-at and transition fault models (Fault Models,
Principles and Mechanisms, and Chapter 4, Fault Models and Test Principles,
sections 4.1 and 4.2). The modes are listed in the following table.

===========  =======================================  ================================  ==========================
Mode         Clocks                                   Held by case analysis             Purpose
===========  =======================================  ================================  ==========================
``func``     ``clk`` 1,205 ps, ``pclk`` 10 ns,        test mode 0, ``scan_en`` 0,       operation
             ``tck`` 40 ns                            MBIST idle
``shift``    ``clk`` 10 ns, ``tck`` 40 ns             test mode 1, ``scan_en`` 1        scan load and unload
``capture``  ``clk`` 1,205 ps, ``tck`` 40 ns          test mode 1, ``scan_en`` 0        launch-on-capture at speed
``mbist``    ``clk`` 1,205 ps, ``pclk`` 10 ns,        MBIST active                      memory test at speed
             ``tck`` 40 ns
===========  =======================================  ================================  ==========================

7.2 Scan
--------

Scan is full muxed-D, inserted after synthesis by the project's own OpenROAD
scripts, in twelve chains whose lengths differ by at most 1%. The chains are
ordered by placement and grouped by clock and clock-gate branch, with a
lockup latch (``DLLx1``) wherever a chain crosses between clocks or gated
branches. The TAP's ``tck`` flip-flops are left out, because they hold the test
mode during the test. Every other flip-flop is scanned. Clock gates take
``scan_en`` on their test enable.

The macros are in no chain, so each SRAM wrapper has an observe register of
the macro's data width, clocked by ``clk`` and scanned with the core. In test
mode each bit captures the XOR of one write-data bit, one address bit (bit
*i* takes address bit *i* mod 8) and the chip enable (even bits) or write
enable (odd bits), and the register drives the wrapper's read data in place
of the macro. Every macro input then reaches a flip-flop in capture, and the
logic behind the read data is loaded from the chains. Outside test mode the
register holds zero and the read data comes from the macro through one mux.
The observe paths are timed in the capture mode and the mux in every mode.
The share of cells that reach only macro inputs, or are fed only by macro
outputs, is measured by flow/macro_cones.py, which fails above 1%. The figures
are given in the following table.

==============================================  =================  ====================
Cells (global placement)                        Without bypass     With bypass
==============================================  =================  ====================
Fan-out reaches only macro inputs               992 (1.95%)        237 (0.43%)
Fan-in only from macro outputs                  306 (0.60%)        1 (0.00%)
Input pins fed only by macro outputs            1,644 (1.27%)      449 (0.32%)
==============================================  =================  ====================

The figures without the bypass are those of run R05 (commit 3412c5f), and
those with it come from the RTL of commit 06420cb at global placement. Most
of the cells that remain are placement buffers on the macro input nets, past
the point where the observe register taps them.

7.3 MBIST
---------

While MBIST runs, the functional core is held in reset, every port is not
ready, and the engine restarts with empty ladders and a full free map after
done, because the march overwrites every macro (R8). MBIST runs March C-
(ten operations a word) on all macros at once, first with a solid background
and then with a checkerboard background. Each background takes
10 x 256 = 2,560 cycles, so a run takes about 5,200 cycles with the pipeline
and background changes, well inside the 20,000 allowed. Each macro has a collar
that registers the commands beside the macro and compares its read data there.
On the order store, the collar's address enters the walk's one address mux, so
the pointer loop passes one mux, not two.

8. Floorplan and power
======================

8.1 Outline
-----------

The outline is a 2:1 rectangle with the long edges west and east, sized so
that the synthesized cells with scan and the macros fill 52% of the core.
The matcher and the gateway abut the west edge. APB, TAP and scan pins, with
``clk`` and ``rst_n`` at the centre, are placed on the south edge.

8.2 Macros
----------

All macro pins are on the west edge of the macro, on M4. The placement is
given in the following table.

===================  =============================================  =================================
Group                Place                                          Orientation
===================  =============================================  =================================
Order store          one column of four at the east edge, centred   R0, pins face west into the walk
Buy level tables     a row along the north edge, west of the        facing pairs (MY, R0) sharing one
                     order-store column                             pin channel
Sell level tables    a row along the south edge                     as above
===================  =============================================  =================================

Each pin channel and each gap beside a macro is at least 14 um wide or fully
blocked, so every row gets a tap. The insert unit sits behind the gateway pins
in the north half of the west edge, and the election unit and cascade control
behind the matcher pins in the south half. Each sweep sits beside its level
table's pins, and the walk west of the order-store column.

8.3 Power
---------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps that
also reach the macros' M4 pins, M7 straps, and an M8 and M9 mesh fed from
bumps on a 50 um grid for each rail. The static drop limit of the requirements
is 3% at 1.25 times the workload's power. Drop is linear in current, so the
limit is 3% / 1.25 = 2.4% at the workload's power. The workload is the
sustained cascade or the MBIST run, whichever draws more.

The top grid is designed from the bump grid. The block assumes that the
chip's bumps lie on a 50 um pitch for each rail, counted from the block's
origin (its south-west die corner), with VDD bumps at (2.65 + 50i, 30.3 + 50j)
um and VSS bumps at (27.65 + 50i, 5.3 + 50j) um. The two rails then form a
checkerboard on a 25 um lattice centred on the die, with 12 VDD and 10 VSS
bumps over the block. A VDD bump column lies over the order-store column, and
bump rows lie over both level-table rows. Each bump column carries five M9
straps of its rail and each bump row five M8 straps, 2.0 um wide (the
layers' maximum width) at a 5 um pitch, so the middle straps cross on the
bump. Sign-off feeds each rail at its bumps only.

Sign-off adds the specification's macro power (1.6 mW for each 256x64 and
1.0 mW for each 256x32, 12.4 mW for the ten) to the Liberty power of each
macro, whose clock pin alone gives about 2.2 mW at 830 MHz. The macro power
that is counted is therefore about three times the specification's, so the
drop and power figures of sign-off are higher than the requirement asks for.

9. Sizes and margins
====================

9.1 Area and outline
--------------------

The twelve macros take 4 x 16.72 x 42.0 + 8 x 8.36 x 42.0 = 5,618 um2. With
about 50,000 instances, or about 5,600 um2 of cells with scan, the core needs
(5,600 + 5,618) / 0.52 = 21,570 um2, which is about 104 um by 208 um at 2:1.
The four order-store banks stack to 168 um in a 208 um column. The first
synthesis fixes the figure, and the README gives the outline that was built.

9.2 Window size
---------------

``WINDOW_TICKS`` is 768, 1,024 or 1,280 (three, four or five level tables a
side, ten to fourteen macros). The cells are counted at 1,024 at the first
synthesis, and the value whose count is nearest 50,000 instances is kept. The
floorplan, the MBIST status width and the collar count follow it.

9.3 Timing budgets
------------------

The timing budgets are listed in the following table.

=================  ===========================  =======================================================
Item               Budget                       Basis
=================  ===========================  =======================================================
Pointer loop       about 650 of 1,205 ps        macro clock-to-output 218 ps plus 10% derate, 4:1 bank
                                                select, one address mux, about 100 um of wire each
                                                way, setup 50 ps plus derate, 36 ps uncertainty
Find-first         two stages of 1,024 bits     32 groups of 32
Port paths         one flip-flop from the pin   603, 542 and 482 ps budgets leave over 550 ps
Port registers     within 60 ps of the mean     5% of the period
                   clock arrival
SLVT               at most 25% of cells         leakage budget of sixteen copies
Cells              50,000 planned               locked ceiling 100,000 (section 9.4)
Static drop        2.4% of 0.7 V                3% at 1.25 times the workload's power
=================  ===========================  =======================================================

9.4 Cell count ceiling
----------------------

The specification's planned cell count is 100,000, twice the estimate, because
synthesis settings alone move the count by half. The sizing procedure of
section 9.2 and the 52% outline hold the real size (R12).

10. Figures
===========

The testbench prints the figures listed in the following table. The worst
value over all runs is held to the bound.

======================================  =======================================================  =======
Figure line                             Meaning                                                  Bound
======================================  =======================================================  =======
``FIGURE print_to_election_cycles N``   worst, over prints with no contention whose first        8
                                        crossed level's head entry is live, from print accepted
                                        to first election accepted
``FIGURE stop_interval_cycles N``       worst gap between consecutive order-store reads of one   1
                                        level's walk, with ``mt_elect_ready`` high
``FIGURE level_step_cycles N``          worst gap from the last read of a level to the first     4
                                        read of the next, where the next level was crossed
                                        before that last read
``FIGURE mbist_cycles N``               core cycles from the TAP's start to a status read that   20,000
                                        shows every macro passed
======================================  =======================================================  =======

The testbench sees order-store reads only through the election port, so it
measures the stop interval and the level step between the elections that
those reads produce, with ``mt_elect_ready`` held high.
