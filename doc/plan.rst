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
ladder, each a window of ``WINDOW_TICKS`` price levels (1,024). Each ladder
has an occupancy bitmap of 1,024 bits in flip-flops and a level table in SRAM
that holds the head, tail and count of a time-ordered list of orders. The
lists are linked through a shared order store of 1,024 entries.

Trade prints from the matcher move the market price. Every level that the
price crosses is walked, and each live stop in it is elected and sent back to
the matcher as a market or limit order. The prints that those orders cause
come back as further prints, so a cascade runs until no stop is crossed or
cascade control halts it.

This document specifies release 2.0. The block is implemented flat in ASAP7
at 830.08 MHz (1,205 ps), with twelve SRAM macros. The top module is ``ste``,
and the sign-off level is ``ste1024``, configured in signoff/ste1024.toml,
which includes the locked limits of signoff/ste1024.limits.toml. The core
clock is the 53.125 Gb/s lane rate divided by 64, so gateway and matcher words
cross into the block with no rate FIFO. The ports, message formats, registers
and the behaviour seen at the ports are specified in the interface
specification (Goosefish-STE interface specification). This document
specifies the inside of the block.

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
Range sweep         ``ste_sweep`` (x2)       watermark and swept cursor, 1,024-bit occupancy
                                             bitmap, masked find-first over 32 groups of 32,
                                             level-table read ahead
Ladder walk         ``ste_walk``             walks a level's list one entry a cycle, frees
                                             entries, reclaims cancelled entries when idle
Election            ``ste_elect``            builds the election message, output FIFO
Cascade control     ``ste_cascade``          quiet-time cascade, band and count halts
Free map            ``ste_freemap``          1,024-bit free bitmap, prefetched find-first
                                             from a rotating start
APB                 ``ste_apb``              APB slave on ``pclk``, register file on ``clk``
TAP                 ``ste_tap``              IEEE 1149.1 controller and data registers
MBIST               ``ste_mbist``            March C- controller on all twelve macros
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
Buy level table     ``fakeram7_256x32``   4      level[9:8] selects the bank, level[7:0]
                                                 the word
Sell level table    ``fakeram7_256x32``   4      as above
Order store         ``fakeram_256x64``    4      entry[9:8] selects the bank, entry[7:0]
                                                 the word
==================  ====================  =====  ==========================================

The order store has 1,024 entries at every window size. Only the level tables
follow ``WINDOW_TICKS``, with one bank of 256 levels a side for each 256 ticks.
At 1,024 ticks each side has four banks, selected by level[9:8], and the block
has twelve macros. The windows of 768 and 1,280 ticks that the requirements
also accept would take three and five banks a side (ten and fourteen macros).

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
a fall after a rise leaves no stale high mark (review finding R6). During a
halt, a side with crossed levels pending keeps both, and a side with none
follows the last print.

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

A cascade starts with the first print that crosses an occupied level (one
holding a live or cancelled stop) while none is open. It stays open while any
crossed level is pending or being walked or an election waits, and for a quiet
time after the last accepted election or print that crosses an occupied level.
The quiet time is set over APB at least four cycles above the matcher's round
trip, so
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
The twelve observe registers hold 8 x 32 + 4 x 64 = 512 flip-flops.

The share of cells that reach only macro inputs, or are fed only by macro
outputs, is measured at global placement by flow/macro_cones.py, which fails
above 1%. In release 1.0, with ten macros, the observe registers brought the
first share from 1.95% to 0.43% and the second from 0.60% to 0.00%. Most of
the cells that remain are placement buffers on the macro input nets, past the
point where the observe register taps them.

7.3 MBIST
---------

While MBIST runs, the functional core is held in reset, every port is not
ready, and the engine restarts with empty ladders and a full free map after
done, because the march overwrites every macro (R8). MBIST runs March C-
(ten operations a word) on all twelve macros at once, first with a solid
background and then with a checkerboard background. Each background takes
10 x 256 = 2,560 cycles, so a run takes about 5,200 cycles with the pipeline
and background changes, well inside the 20,000 allowed. The run time does not
depend on the macro count, because every macro is 256 words deep and all of
them run together. Each macro has a collar that registers the commands beside
the macro and compares its read data there. On the order store, the collar's
address enters the walk's one address mux, so the pointer loop passes one
mux, not two.

Each collar keeps its own sticky fail flag, and the controller turns the
flags into one pass bit and one fail bit for each macro at done. The TAP
reads them in ``MBIST_STATUS``, whose length is two bits more than twice the
macro count. At 1,024 ticks it has 26 bits: busy, done, twelve pass bits and
twelve fail bits. The bit order and the macro numbering are given in the
Goosefish-STE test protocol, section 3.3.

8. Floorplan and power
======================

8.1 Outline
-----------

The die is 113.94 x 227.88 um (25,965 um2), a 2:1 rectangle with the long
edges west and east, and its origin is the south-west corner. The core is
inset by 1.08 um on every side, so it is 111.78 x 225.72 um. The outline is
sized so that the first synthesized netlist of release 2.0, with scan and
the twelve macros, fills 52.0% of the core (section 9.1), and it is frozen with
the west-edge pin order. The matcher and the gateway abut the west edge. APB,
TAP and scan pins, with ``clk`` and ``rst_n`` at the centre, are placed on the
south edge.

8.2 Macros
----------

All macro pins are on the west edge of the macro, on M4. The order store is
one column of four at the east core edge, centred in height, with its pins
facing west into the walk. Stacked banks stand 0.96 um (20 M4 tracks) apart,
because a wire to the lowest pin of one bank otherwise breaks M4 spacing to
the obstruction of the bank below. The buy level tables form a row along the
north core edge and the sell level tables a mirrored row along the south core
edge. Each row is two facing pairs. Within a pair the two tables turn their
pins toward one shared pin channel of 15.12 um, and the two pairs stand back
to back. The rows stand centred between the west core edge and the
order-store column.

The macros are placed by flow/floorplan.py as given in the following table.
The origin is the lower-left corner of the placed macro.

============================  ====================  ====================  ===========
Macro                         Master                Origin x, y (um)      Orientation
============================  ====================  ====================  ===========
``u_order_store[0]``          ``fakeram_256x64``    96.140, 28.512        R0
``u_order_store[1]``          ``fakeram_256x64``    96.140, 71.472        R0
``u_order_store[2]``          ``fakeram_256x64``    96.140, 114.432       R0
``u_order_store[3]``          ``fakeram_256x64``    96.140, 157.392       R0
``u_buy_table[0]``            ``fakeram7_256x32``   16.740, 184.800       MY
``u_buy_table[1]``            ``fakeram7_256x32``   40.220, 184.800       R0
``u_buy_table[2]``            ``fakeram7_256x32``   48.580, 184.800       MY
``u_buy_table[3]``            ``fakeram7_256x32``   72.060, 184.800       R0
``u_sell_table[0]``           ``fakeram7_256x32``   16.740, 1.080         R180
``u_sell_table[1]``           ``fakeram7_256x32``   40.220, 1.080         MX
``u_sell_table[2]``           ``fakeram7_256x32``   48.580, 1.080         R180
``u_sell_table[3]``           ``fakeram7_256x32``   72.060, 1.080         MX
============================  ====================  ====================  ===========

Each pin channel and each gap beside a macro is at least 14 um wide or fully
blocked, so every row gets a tap. The insert unit sits behind the gateway pins
in the north half of the west edge, and the election unit and cascade control
behind the matcher pins in the south half. Each sweep sits beside its level
table's pins, and the walk west of the order-store column. APB, TAP and MBIST
control sit in the south-west corner, near their pins.

8.3 Pins
--------

The west edge carries the four wide interfaces on M4, in the neighbours' pin
order frozen in release 1.0 (Goosefish-STE interface specification,
section 3). The 196 gateway pins spread evenly over the free tracks of the
north half and the 197 matcher pins over the south half, with 2 um kept clear
inside the core corners and on each side of the die centre. The mean pitch is
about 0.55 um.

The south edge carries the other 115 pins on M5 at a 0.24 um pitch. APB and
TAP pins are packed eastward from 2 um inside the west core edge, ``clk`` and
``rst_n`` are centred on the edge, and the scan pins follow them eastward. The
pins lie in the die margin below the core, which the level tables leave free
on M5, so their places depend on the die alone. The pin positions are given
in the Goosefish-STE integration notes, section 2.

8.4 Power
---------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps that
also reach the macros' M4 pins, M7 straps, and an M8 and M9 mesh fed from
bumps on a 50 um grid for each rail. The static drop limit of the requirements
is 3% at 1.25 times the workload's power. Drop is linear in current, so the
limit is 3% / 1.25 = 2.4% at the workload's power. The workload is the
sustained cascade or the MBIST run, whichever draws more.

The top grid is designed from the bump grid. The block assumes that the
chip's bumps lie on a 50 um pitch for each rail, counted from the die origin,
with VDD bumps at (2.65 + 50i, 30.3 + 50j) um and VSS bumps at
(27.65 + 50i, 5.3 + 50j) um. On the 2.0 die this places 12 VDD and 10 VSS
bumps over the block. A VDD bump column lies over the order-store column, a
VSS bump row over the buy level tables, and a VDD and a VSS bump row over the
sell level tables. Each bump column carries five M9 straps of its rail and
each bump row five M8 straps, 2.0 um wide (the layers' maximum width) at a
5 um pitch, so the middle straps cross on the bump. The buses repeat every
50 um and are cut at the core edge. Sign-off feeds each rail at its bumps
only, from the list that flow/bump_sources.py derives from the grid.

Sign-off adds the specification's macro power (1.6 mW for each 256x64 and
1.0 mW for each 256x32, 14.4 mW for the twelve) to the Liberty power of each
macro, whose clock pin alone gives about 2.2 mW at 830 MHz. The macro power
that is counted is therefore nearly three times the specification's, so the
drop and power figures of sign-off are higher than the requirement asks for.

9. Sizes and margins
====================

9.1 Area and outline
--------------------

The twelve macros take 4 x 16.72 x 42.0 + 8 x 8.36 x 42.0 = 5,618 um2. The
plan's estimate of about 50,000 instances, or about 5,600 um2 of cells with
scan, gave a core of (5,600 + 5,618) / 0.52 = 21,570 um2, about 104 by 208 um.
The first synthesis of release 2.0 counted 64,012 cells, 28% above the
estimate. flow/floorplan.py sizes the outline from that netlist. It counts
every flip-flop outside the TAP at the area of its scan equivalent and the
macros at their LEF area, and takes the 2:1 die on the 0.27 um outline grid
whose core is filled nearest to 52%. That die is 113.94 x 227.88 um. Its core
of 111.78 x 225.72 = 25,231 um2 is filled to 52.0%, so the cells with scan
take about 13,120 - 5,618 = 7,500 um2.

The macros fit the outline as follows. The four order-store banks and their
three gaps stack to 4 x 42 + 3 x 0.96 = 170.88 um in the 225.72 um core
height, which leaves 27.4 um above and below the column. A level-table row is
4 x 8.36 + 2 x 15.12 = 63.68 um long. West of the order-store column the core
is 111.78 - 16.72 = 95.06 um wide, so the row leaves 31.38 um, of which
15.66 um lie west of it and 15.72 um east of it. Both are above the 14 um
channel that the west pins and the order store's pins need. The narrowest die
that keeps both channels is 63.68 + 2 x 14 + 16.72 + 2 x 1.08 = 110.56 um
wide, and flow/floorplan.py refuses a narrower outline.

The bump grid fits the outline as well. The VDD bump row above 180.3 um
would lie at 230.3 um, off the 227.88 um die, so every bump over the block
lands on a strap crossing of its rail. A die from 230.3 to about 232.4 um
high would carry that row without an M8 strap through it, and the bump check
would fail.

9.2 Window size
---------------

``WINDOW_TICKS`` is 1,024, the size that the requirements plan and the RTL
default. The requirements also accept 768 to 1,280 ticks. Releases 1.0 and
1.1 were built at 768 ticks with ten macros, because the first synthesis at
1,024 ticks then counted 17% above the cell estimate (runs R01 and R02).
Release 2.0 builds the same RTL at 1,024 ticks on its own outline.

The RTL default sets the window for the testbench, coverage, mutants,
equivalence and the flow alike. Every constant outside the RTL that follows
the window or the macro count (testbench, model, SVF writer and replay, scan
capture check and these documents) is taken from the RTL or the netlist. The
testbench must stop at once when the window in the ``ID`` register
(Goosefish-STE interface specification, section 6.1) differs from its own.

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
Level-table        registered a cycle ahead     at 1,024 ticks the worst placed path ran from the
enables            of the access                walk's remaining count through about twenty levels
                                                into a write enable (run R01, +49.6 ps)
Order-store        one probe-handle register    the worst capture path of release 1.x ran from one
addresses          for each macro               such register to all four macros
Placement slack    at least +100 ps at SS in    release 1.x lost about 80 ps of setup slack from
                   ``func`` before routing      placement to routed sign-off
Port paths         one flip-flop from the pin   603, 542 and 482 ps budgets leave over 550 ps
Port registers     within 60 ps of the mean     5% of the period
                   clock arrival
SLVT               at most 25% of cells         leakage budget of sixteen copies
Cells              50,000 planned               locked ceiling 100,000 (section 9.4)
Static drop        2.4% of 0.7 V                3% at 1.25 times the workload's power
=================  ===========================  =======================================================

The find-first at 1,024 bits drives the level-table address and is the first
known risk of the requirements, so it is timed at placement. Routing starts
only when placement meets the margin in the table.

9.4 Cell count ceiling
----------------------

The locked cell count is 100,000, twice the estimate of 50,000, because
synthesis settings alone move the count by half (R12). The 52% outline, sized
from the synthesized netlist, holds the real size. The first synthesis of
release 2.0 counted 64,012 cells.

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

11. Releases
============

Releases 1.0 and 1.1 were built as level ``ste`` at 768 ticks, and they stay
buildable from their own commits (05ebd82 and ed8b7e1). Release 2.0 keeps
their ports, clocks, modes and register map. The changes from release 1.1 are
given in the following table.

=========================  ======================================  ======================================
Item                       Release 1.1                             Release 2.0
=========================  ======================================  ======================================
Sign-off level             ``ste``                                 ``ste1024``
Window                     768 ticks                               1,024 ticks
Level tables               3 a side                                4 a side, level[9:8] selects the bank
Macros and collars         10                                      12, each with its own pass and fail
                                                                   bit
Occupancy bitmaps          768 bits a side, 24 groups of 32        1,024 bits a side, 32 groups of 32
``MBIST_STATUS``           22 bits                                 26 bits
Observe register flops     448                                     512
Die                        105.3 x 210.6 um                        113.94 x 227.88 um
Flow                       release 1.0's layout with a             full flow from synthesis to the ECO
                           metal-only patch stage                  stage
=========================  ======================================  ======================================

The ``ID`` register holds the window in its lower half, which reads 1,024 on
release 2.0.
