.. ==========================================================================
.. interface.rst : Goosefish-STE ports, messages and registers
.. ==========================================================================

=====================================
Goosefish-STE interface specification
=====================================

1. Overview
===========

Goosefish-STE (top module ``ste``) is the stop-order trigger engine of one
traded contract. It takes order messages from the gateway, trade prints from
the matcher, and returns acknowledgments to the gateway and elected stop
orders to the matcher. Configuration and status are on APB, and production
test is reached through an IEEE 1149.1 TAP and twelve scan chains.

Everything in this document is seen at the ports. A verification engineer
should be able to build a scoreboard from it without reading the RTL. It
specifies release 2.0, in which the parameter ``WINDOW_TICKS`` (W below) is
1,024 and the block has twelve SRAM macros. Each ladder covers levels 0 to
1,023, which are the prices from ``WINDOW_BASE`` to ``WINDOW_BASE`` + 1,023.
The order store has 1,024 entries at every window size.

Releases 1.0 and 1.1 were built at 768 ticks with ten macros. As seen at the
ports they differ from release 2.0 in the window, in the ``ID`` register,
which reads 0x53540300, and in a 22-bit ``MBIST_STATUS``. Release 1.0 also
differs in the halt clear (section 5.5).

2. Clocks and resets
====================

2.1 Clock domains
-----------------

The block has three clocks, each asynchronous to the others in functional
mode.

=========  ===========  ==========  ==============================================
Clock      Frequency    Period      Logic
=========  ===========  ==========  ==============================================
``clk``    830.08 MHz   1,205 ps    the engine, the registers, MBIST, the macros
``pclk``   100 MHz      10 ns       APB bridge (fed from ``clk`` in test mode)
``tck``    25 MHz       40 ns       TAP controller and its data registers
=========  ===========  ==========  ==============================================

``pclk`` and ``tck`` can run at any frequency up to these.

2.2 Resets
----------

Each domain has its own active-low reset pin. ``rst_n`` and ``presetn`` pass
through a two-stage synchronizer in their own domain and then reset every
flip-flop of that domain synchronously. ``trst_n`` resets the TAP
asynchronously, as IEEE 1149.1 requires. The minimum lengths below cover the
synchronizer and one cycle of synchronous reset, and include a one-cycle
margin.

===========  ==================  ===================================================
Reset        Minimum low time    Effect of this reset alone
===========  ==================  ===================================================
``rst_n``    4 ``clk`` cycles    Empties both ladders and the order store, frees
                                 every entry, clears the watermarks, the cascade,
                                 the halt, every register to its reset value, the
                                 tag and election sequence counters, and aborts a
                                 running MBIST without a restart.
``presetn``  4 ``pclk`` cycles   Resets the APB bridge. A transfer in progress is
                                 abandoned, and the core registers keep their
                                 contents.
``trst_n``   1 ``tck`` cycle     Resets the TAP to Test-Logic-Reset, clears
                                 SCAN_MODE and the MBIST run request. A running
                                 MBIST finishes, and its status stays readable.
===========  ==================  ===================================================

A reset acts at the third rising ``clk`` (or ``pclk``) edge after its pin
falls, because the synchronizer's two stages come first. Orders and prints
transferred up to and including that edge are discarded by the reset, without
an acknowledgment or election, and an acknowledgment or election transferred
at that edge has been delivered. From the edge at which the reset acts
until the synchronizer has passed the pin's rise, every
ready and valid output of that domain is low, so no port accepts a transfer
while the logic behind it is in reset. A transfer can be accepted in the first
cycle in which a ready output is high again.

The resets can be asserted in any combination and any order. Asserted
together, each has the effect listed above.

``presetn`` also passes through a synchronizer of ``clk``, and the core takes
no register access while its output is low or in the first cycle after a core
reset. When ``presetn`` falls no later than ``rst_n`` rises, each low for at
least its minimum time, every register therefore holds its reset value once
both have ended, whatever state the bridge held before.

2.3 Crossings during a reset
----------------------------

The following table gives the outcome of a reset in each phase of a transfer
between clocks.

====================================  =========================================================
Case                                  Outcome
====================================  =========================================================
``rst_n`` during an APB transfer      The transfer stalls (``apb_pready`` low) while the core
                                      is in reset and completes after it. A write completes
                                      either before the reset acts, which then clears it, or
                                      after the reset, on the reset registers. A read returns
                                      the value before or after the reset. The order is free,
                                      and a transfer is never lost or performed twice.
``presetn`` during an APB transfer    The transfer is abandoned. A write that the core took
                                      before ``presetn`` reached it through the synchronizer
                                      stays, and the core takes no other. The bridge accepts
                                      the next transfer only after the core has dropped its
                                      acknowledge.
``trst_n`` during MBIST               The run finishes. ``trst_n`` clears the request, which
                                      starts nothing, and status stays readable after it.
``rst_n`` during MBIST                The run stops, the pass and fail bits clear, and no run
                                      starts again without a new rising request.
``rst_n`` or ``trst_n`` after MBIST   No macro is written and no run starts.
====================================  =========================================================

3. Ports
========

Every output is driven by a flip-flop, and every input is captured in a
flip-flop, through a two-entry skid buffer on each valid/ready interface. A
transfer happens on a rising ``clk`` edge at which valid and ready are both
high. The port list is given in the following table.

========================  =====  =====  ===========================================
Port                      Dir    Width  Function
========================  =====  =====  ===========================================
``clk``                   in     1      core clock
``rst_n``                 in     1      core reset, active low
``gw_order_valid``        in     1      order message valid
``gw_order_ready``        out    1      order message ready
``gw_order_data``         in     128    order message (section 4.1)
``gw_ack_valid``          out    1      acknowledgment valid
``gw_ack_ready``          in     1      acknowledgment ready
``gw_ack_data``           out    64     acknowledgment (section 4.2)
``mt_print_valid``        in     1      trade print valid
``mt_print_ready``        out    1      trade print ready, low only in reset or MBIST
``mt_print_data``         in     64     trade print (section 4.3)
``mt_elect_valid``        out    1      election valid
``mt_elect_ready``        in     1      election ready
``mt_elect_data``         out    128    election (section 4.4)
``mt_halt``               out    1      cascade halted, a level
``pclk``                  in     1      APB clock
``presetn``               in     1      APB reset, active low
``apb_psel``              in     1      APB select
``apb_penable``           in     1      APB enable
``apb_pwrite``            in     1      APB write
``apb_paddr``             in     12     APB byte address
``apb_pwdata``            in     32     APB write data
``apb_prdata``            out    32     APB read data
``apb_pready``            out    1      APB ready
``apb_pslverr``           out    1      APB error
``tck``                   in     1      TAP clock
``trst_n``                in     1      TAP reset, active low
``tap_tms``               in     1      TAP mode select
``tap_tdi``               in     1      TAP data in
``tap_tdo``               out    1      TAP data out, changes on the falling ``tck`` edge
``scan_en``               in     1      scan shift enable
``scan_in``               in     12     scan chain inputs
``scan_out``              out    12     scan chain outputs
========================  =====  =====  ===========================================

``mt_print_ready`` is high whenever the core is out of reset and MBIST is not
running, so prints are never back-pressured. ``gw_order_ready`` falls when the
order skid buffer is full, and ``mt_elect_valid`` and ``gw_ack_valid`` hold
their data until accepted.

The west-edge pin order, from north to south, is: gateway order in, gateway
acknowledgment out, then matcher print in, matcher election out and
``mt_halt``. Within each interface the order is valid, ready, then data from
the most significant bit down. This order is frozen with the outline.

4. Message formats
==================

Prices are unsigned 32-bit tick counts. The level of a price ``p`` is the
exact difference ``p - WINDOW_BASE`` (33 bits, signed, with no wrap). A level below 0 is the sentinel
-1, and a level of W or more is the sentinel W.

4.1 Order message
-----------------

The order message on ``gw_order_data`` carries an insert or a cancel, as given
in the following table. Fields that an opcode does not use are ignored.

=========  ==========================  ===========================================
Bits       Insert                      Cancel
=========  ==========================  ===========================================
127:124    opcode 4'h1                 opcode 4'h2
123        side (0 buy, 1 sell)        ignored
122        kind (0 market, 1 limit)    ignored
121:116    ignored                     ignored
115:96     quantity                    ignored
95:64      stop price                  ignored
63:48      limit offset (signed)       tag of the order to cancel
47:42      ignored                     ignored
41:32      ignored                     handle of the order to cancel
31:0       client reference            client reference
=========  ==========================  ===========================================

4.2 Acknowledgment
------------------

Every order message gets exactly one acknowledgment, in the order in which the
messages were accepted. The acknowledgment format is given in the following
table.

=======  =================================================================
Bits     Field
=======  =================================================================
63:60    status (see below)
59:58    zero
57:48    handle of the entry (inserted or cancelled), else zero
47:32    tag of the entry (inserted or cancelled), else zero
31:0     client reference, copied from the order message
=======  =================================================================

The status codes are listed in the following table.

======  =====================  =================================================
Code    Name                   Meaning
======  =====================  =================================================
0       ``INSERTED``           the stop rests in its ladder
1       ``CANCELLED``          the entry was live with this tag and is cancelled
2       ``REJECT_CROSSED``     the stop price is already crossed (section 5.3)
3       ``REJECT_WINDOW``      the stop price lies outside the window
4       ``REJECT_FULL``        no free entry and no cancelled entry to reclaim
5       ``NOT_FOUND``          cancel of an entry that is free, elected, already
                               cancelled, or has another tag
6       ``REJECT_MALFORMED``   unknown opcode, or an insert of quantity zero
======  =====================  =================================================

Bits 59:58 are zero in every acknowledgment.

4.3 Trade print
---------------

The print format is given in the following table.

=======  =================================================================
Bits     Field
=======  =================================================================
63:32    trade price
31:0     trade quantity and sequence, not used by the engine
=======  =================================================================

4.4 Election
------------

Each elected stop is sent as one election message, with the fields given in
the following table.

=======  =================================================================
Bits     Field
=======  =================================================================
127      side (0 buy, 1 sell)
126      kind (0 market, 1 limit)
125:116  handle of the elected entry
115:96   quantity
95:64    stop price (``WINDOW_BASE`` plus level)
63:32    limit price: stop price plus the sign-extended limit offset, modulo
         2^32, for both kinds
31:16    tag of the elected entry
15:0     election sequence number, counting from 0 after ``rst_n``
=======  =================================================================

5. Operation
============

5.1 Inserts
-----------

An insert is checked and committed in this order: malformed, window, store
full, crossed. An accepted insert takes a free entry of the order store,
gets the next tag, and rests at the tail of its level, behind every stop of
that level accepted before it. The tag is the count of inserts accepted since
``rst_n``, modulo 65,536 (the first accepted insert gets tag 0). A rejected
insert consumes no tag. The handle is any free entry and must be taken as
opaque. The free map searches from a start that rotates after every
allocation, so a freed entry is not handed out again until the search has
passed over it.

When no entry is free but cancelled entries remain, the insert waits for the
reclaim pass to free one and is then accepted. ``REJECT_FULL`` is given only
when all 1,024 entries hold live stops.

5.2 Cancels
-----------

A cancel names a handle and a tag. If the entry is allocated, live, and holds
that tag, it is marked cancelled (a tombstone) and the acknowledgment is
``CANCELLED``. Otherwise it is ``NOT_FOUND``, and nothing changes. A cancelled
stop is never elected. Its entry is freed either when a walk passes it or by
the reclaim pass (section 5.7).

Because the tag counts inserts, a cancel that arrives after its order was
elected and its entry reused does not match the new order until 65,536
further inserts.

5.3 Crossing
------------

A buy stop at price ``s`` is crossed by a print at or above ``s``, and a sell
stop by a print at or below ``s``. Each side keeps a watermark: the highest
print for buy and the lowest for sell while crossed levels of that side are
pending, and the last print once none is pending, also while the block is
halted. Before any print after
``rst_n`` the buy watermark is level -1 and the sell watermark is level W, so
nothing is crossed.

An insert is crossed, and rejected with ``REJECT_CROSSED``, if its level is at
or below the buy watermark (buy) or at or above the sell watermark (sell), in
the cycle in which it commits. A print and an insert that arrive together are
ordered freely, but the outcome is always consistent: an insert that is
accepted at a price that the print crosses is elected by that print.

Prints beyond an edge of the window clamp to the sentinels. A print above the
window crosses every buy level and no sell level, and a print below it crosses
every sell level and no buy level. A stop at the edge level is crossed only by
a print that reaches its price.

The block keeps the last print's full 32-bit price. When ``WINDOW_BASE`` is
written after a print, both watermarks are recomputed from that price against
the new base before another insert can commit. Before the first print after
``rst_n`` they stay at the sentinels.

5.4 Elections
-------------

Every level that a print crosses is walked, and each live stop in it is
elected once. A crossed level that holds only cancelled entries is walked too,
and opens a cascade like any other crossed level. Within a side, levels are served in price priority (buy from the
lowest crossed price upward, sell from the highest downward), and within a
level in time priority, in the order in which the inserts were accepted. When
both sides have crossed levels pending, the order between the sides is free,
but a level is always walked to its end before the other side's next level
starts. An elected entry is freed.

With no contention and a live head entry, the first election of a print is
offered on ``mt_elect_valid`` within eight cycles of the print's acceptance,
and a level's stops follow at one per cycle while ``mt_elect_ready`` is high.
The next crossed level's first order-store read follows the last read of the
previous level within four cycles.

5.5 Cascades and halts
----------------------

A cascade opens with the first print that crosses an occupied level (one
holding a live or cancelled stop) while no cascade is open. Its reference is
that print's price, and its count starts at zero. It stays open while any
crossed level is pending or being walked, or an election waits to be accepted,
and for ``QUIET_CYCLES`` cycles after the last of these and after the last
accepted election or print that crosses an occupied level. Then it closes.
Counted at the ports from the last accepted election, with nothing else
pending, a print transferred up to ``QUIET_CYCLES`` - 4 cycles later is
compared in the open cascade, and one that crosses a level up to
``QUIET_CYCLES`` - 3 cycles later keeps it open.

The block halts when either limit is reached:

* band: an accepted print differs from the cascade's reference by more than
  ``BAND_TICKS`` (a value of 0 disables the band);
* count: the cascade's election count reaches ``ELECT_LIMIT`` (0 disables the
  count).

On a halt the walk stops after the entry in progress and writes the rest of
the level back to its table, and ``mt_halt`` rises. Elections built before the
halt are still delivered, so a count halt delivers exactly ``ELECT_LIMIT``
elections in the cascade. While halted, prints, inserts, cancels and reclaim
run, and new crossings are only recorded. A halted cascade does not close by
quiet time, and a limit reached in the cycle in which the quiet time ends
halts the cascade, which stays open. ``STATUS`` records the cause of the halt. Both cause bits are set
only when both limits are reached in the same ``clk`` cycle, and a limit
reached later in the halt is not recorded.

A write of 1 to ``HALT_CLEAR`` reaches the cascade control in one ``clk``
cycle. If the block is halted in that cycle, the clear acts: it lowers
``mt_halt``, clears both cause bits and closes the halted cascade. If the block
is not halted, the clear has no effect. A write of 0 has no effect. A limit is
reached only while the block is not halted, so a clear never meets a limit in
its own cycle. Every accepted print is compared with the reference of the
cascade that is open and not halted in its comparing cycle, and every election
is counted in the cascade that is open when it is built, whatever the phase of
a clear. The outcome in each state is given in the following table.

=======================================  ======================================================
State when the clear arrives             Outcome
=======================================  ======================================================
Halted, crossed stops pending            The walk resumes. A new cascade opens in the next
                                         cycle, with the last print as its reference and a
                                         count of zero. The limit that caused the halt is
                                         therefore counted afresh, and a band halt recurs only
                                         for a later print more than ``BAND_TICKS`` from the
                                         last print. The first election after the clear is
                                         built in the new cascade and counted in it.
Halted, nothing pending                  No cascade is open afterwards. The next crossing
                                         print opens one.
Not halted, in any state                 The clear has no effect. The open cascade keeps its
                                         reference, count and quiet time.
A limit reached in the cycle of the      The block is not halted in that cycle, so the clear
clear                                    has no effect and the halt stands. ``mt_halt`` rises
                                         in the next cycle, ``STATUS`` shows the cause, and a
                                         count halt delivers exactly ``ELECT_LIMIT`` elections
                                         in the cascade. The halt is seen and the clear is
                                         not, and a later clear is needed to lower it.
A print compared in the cycle after      The print is compared with the reference of the open
the clear                                cascade, as in any other cycle, unless the clear
                                         lowered a halt. In that case the print was accepted
                                         while the block was halted and is not compared.
A limit reached in the cycle before the  The block is halted when the clear arrives, so the
clear                                    clear lowers the new halt after one cycle. ``mt_halt``
                                         is high for one cycle and the cause is not kept in
                                         ``STATUS``. Software that writes ``HALT_CLEAR`` only
                                         after reading a halt in ``STATUS`` never meets this
                                         case, because nothing but a clear lowers a halt.
=======================================  ======================================================

Because the clear crosses from ``pclk``, software cannot place it in a given
``clk`` cycle. A clear written while the condition that caused the halt still
holds (the market still beyond the band, or stops still crossed) therefore
resumes the walk, and the block halts again only when the new cascade reaches
a limit of its own.

The clear's rules were changed after release 1.0. In release 1.0 a clear acted
whether or not the block was halted, and it won over a limit reached in its
cycle. The halt was dropped, the print due for its band comparison in the next
cycle was not compared, and the cascade that the clear closed was replaced by
one whose reference was the last print, so a print still in the pipeline was
compared with itself. Since software cannot place the clear in a given ``clk``
cycle, any clear written during a fast market could let a move beyond the band
through without a halt. The band and count halts are the exchange's risk
controls and must not depend on the phase of a register write. From release
1.1 a clear acts only on a halted block, and a clear written while the block
runs is ignored. Nothing else in the function changed.

5.6 Window base
---------------

A write to ``WINDOW_BASE`` is accepted only when both occupancy bitmaps are
empty and no insert is in progress, which is the condition that the two empty
bits of ``STATUS`` report. Otherwise it is refused with ``apb_pslverr`` and has
no effect. A level that holds only cancelled entries counts as occupied until
reclaim frees it. An insert accepted between a read of ``STATUS`` and the
write still causes a refusal, so software must check ``apb_pslverr``.

An accepted write takes effect in one ``clk`` cycle. No stop rests in either
ladder at that time, so the tables hold no stop after the move. Their old
words belong to unoccupied levels, which are never read before an insert
writes them again. No insert or cancel starts in the three cycles after the
new base takes effect, while the watermarks are recomputed. The outcome for
work in progress is given in the following table.

=======================================  ======================================================
Work in progress                         Outcome
=======================================  ======================================================
Insert in its sequence                   The write is refused, because the ladders read as not
                                         empty until the insert has been acknowledged.
Insert that starts in the cycle in       It is checked against the new base, unless it has
which the write is performed             already been rejected against the old one
                                         (``REJECT_MALFORMED``, ``REJECT_WINDOW`` or
                                         ``REJECT_FULL``). An accepted insert rests at its level
                                         under the new base.
Order waiting in the order buffer        It is decoded against the base in force when it starts.
Cancel                                   A cancel does not use the base and does not block the
                                         write.
Print taken before the new base takes    It is decoded against the old base and crosses
effect                                   nothing, because both ladders are empty. The
                                         watermarks that it moves are recomputed from the last
                                         print against the new base before another insert
                                         commits.
Print taken from the cycle in which the  It is decoded against the new base.
new base takes effect
Elections not yet accepted               They keep the stop and limit prices formed when they
                                         were built.
Open or halted cascade                   It is unaffected, because its reference and the band
                                         are prices.
=======================================  ======================================================

5.7 Reclaim
-----------

Whenever the walk is idle or halted, and no insert or cancel is waiting
(except an insert that waits for a free entry), the reclaim pass visits the occupied levels of both sides in rotation and removes
cancelled entries from their lists. Each unlink updates the level table in
the same atomic sequence, before the entry is freed. Reclaim runs while any
cancelled entry remains (``TOMBSTONES`` not zero). It yields to a crossing
print at an entry boundary and restarts the level from its table after any
other sequence. Reclaim has no effect that is seen at the ports except the
freed entries (``FREE_ENTRIES``, ``TOMBSTONES``, and ``STATUS`` empty bits).

5.8 Order freedom
-----------------

Requests that can meet on one level, entry, bank or register are resolved as
given in the following table.

=======================================  ======================================================
Requests                                 Outcome
=======================================  ======================================================
Insert and print on the same level       The outcome is consistent either way (section 5.3).
Insert and a cancel of the same order    Order messages are processed one at a time, in the
                                         order of acceptance, so a cancel accepted behind an
                                         insert sees the insert committed. Its handle and tag
                                         come from the insert's acknowledgment. A message that
                                         waits (an insert waiting for reclaim) holds back every
                                         message behind it.
Insert or cancel and a walk              A sequence starts only when no crossed level is
                                         pending or being walked, or, while halted, once the
                                         walk has written its level back. Orders therefore
                                         wait while a cascade walks.
Crossing print and an insert or cancel   The sequence finishes, and the walk starts after it.
in its sequence
Insert or cancel and a full              The sequence does not start until the acknowledgment
acknowledgment buffer                    buffer has room, so a low ``gw_ack_ready`` in time
                                         lowers ``gw_order_ready``.
Walk and a low ``mt_elect_ready``        The walk pauses while three elections wait to be
                                         accepted, and resumes as they are accepted. Prints
                                         are still taken, and the cascade stays open while any
                                         election waits.
Cancel and the walk of its level         The stop is either elected or cancelled, never both,
                                         and the acknowledgment tells which.
Cancel and reclaim of its entry          This cannot happen, because reclaim frees only
                                         entries that are already cancelled.
Insert and reclaim of the same level     The insert goes to the tail, and reclaim restarts the
                                         level from its table.
APB write and the core using the         The new value is used from the next ``clk`` cycle
register                                 (section 6.2).
``WINDOW_BASE`` write and an insert or   Each is decoded against one base only (section 5.6).
a print
``HALT_CLEAR`` and a new halt            The halt stands, and the clear acts only if the block
                                         is halted when it arrives (section 5.5).
MBIST start and traffic                  The core is reset at the start, and its work is
                                         discarded (section 7.2).
=======================================  ======================================================

6. APB registers
================

6.1 Register map
----------------

APB accesses are 32-bit and word aligned. Each access crosses into ``clk``
and takes about five ``pclk`` cycles (``apb_pready`` low meanwhile). An access
to an unmapped address, a misaligned address, or a write to a read-only
register completes with ``apb_pslverr`` high, read data zero, and no effect.
Reserved bits read 0 and ignore writes. While the core is in reset or MBIST
runs, accesses stall. The register map is given in the following table.

=======  =====================  ====  ==========  ============================================
Offset   Name                   Type  Reset       Content
=======  =====================  ====  ==========  ============================================
0x000    ``ID``                 RO    0x53540400  [31:16] 16'h5354, [15:0] window in ticks
0x004    ``WINDOW_BASE``        RW    0           [31:0] price of level 0
0x008    ``BAND_TICKS``         RW    0           [15:0] band in ticks, 0 disables
0x00C    ``ELECT_LIMIT``        RW    0           [15:0] elections per cascade, 0 disables
0x010    ``QUIET_CYCLES``       RW    64          [15:0] quiet time in ``clk`` cycles
0x014    ``STATUS``             RO    0x30        [0] halted, [1] band halt, [2] count halt,
                                                  [3] cascade open, [4] buy ladder empty,
                                                  [5] sell ladder empty
0x018    ``HALT_CLEAR``         WO    0           [0] write 1 to clear the halt, reads 0
0x01C    ``FREE_ENTRIES``       RO    1024        [10:0] free order-store entries
0x020    ``TOMBSTONES``         RO    0           [10:0] cancelled entries not yet freed
0x024    ``LAST_PRINT``         RO    0           [31:0] price of the last accepted print
0x028    ``CASCADE_ELECTIONS``  RO    0           [15:0] elections of the open or last cascade
=======  =====================  ====  ==========  ============================================

``HALT_CLEAR`` reads as 0 without an error. The two halt causes in ``STATUS``
clear with the halt.

6.2 Writes during operation
---------------------------

The core performs a write in one ``clk`` cycle between the start of the
access phase and the rise of ``apb_pready``, and the new value is in force
from the next cycle. Work that the core took before the transfer completed can
see either value, and work that it takes afterwards sees the new one. The APB
is the only writer of every read-write register, so the core never updates a
register that the APB writes. The effect of each write on work in progress is
given in the following table.

==================  ===========================================  =========================================
Register            The new value is used by                     Work in progress
==================  ===========================================  =========================================
``WINDOW_BASE``     prints and inserts decoded from the next     The write is accepted only with both
                    cycle                                        ladders empty (section 5.6).
``BAND_TICKS``      the band check of every print compared from  The open cascade keeps its reference. A
                    the next cycle, each print being compared    print already compared is not compared
                    about four cycles after the core takes it    again, so a narrower band halts the block
                                                                 only at a later print. A value of 0 stops
                                                                 the check, and a band halt already set
                                                                 stays until ``HALT_CLEAR``.
``ELECT_LIMIT``     the count check of every election built      The value is compared with the open
                    from the next cycle                          cascade's count. A value at or below that
                                                                 count halts the block at the next
                                                                 election, so the cascade delivers one
                                                                 election more than its count at the
                                                                 write. A value of 0 stops the check, and a
                                                                 count halt already set stays until
                                                                 ``HALT_CLEAR``.
``QUIET_CYCLES``    the next load of the quiet timer, which is   A quiet time already counting ends at the
                    loaded in every cycle in which a crossed     old value.
                    level is pending or walked, an election
                    waits, or an election is accepted
``HALT_CLEAR``      the cascade control in the next cycle        Section 5.5.
==================  ===========================================  =========================================

A write performed while the core is held in reset or by MBIST waits until the
core is released and then acts on the reset registers (section 2.3).

6.3 Reads
---------

The core samples a read in one ``clk`` cycle and holds the value until the
APB transfer completes. Every register is read from flip-flops, so a read
returns the value of a single ``clk`` cycle, and the fields of one register
(the bits of ``STATUS``, for example) always belong to that cycle. A read in
the cycle in which a counter changes returns the value before the change. Two
reads are sampled in different cycles, at least one access time apart, so two
registers read back to back can disagree (``FREE_ENTRIES`` and ``TOMBSTONES``
can each have moved in between). No set of registers can be read as one
snapshot. The value that each read-only register returns is given in the
following table.

=======================  ===================================================================
Register                 Value in the sampled cycle
=======================  ===================================================================
``STATUS``               Halt, causes and cascade bits of that cycle. An empty bit reads 0
                         while its ladder holds a live or cancelled stop, and both read 0
                         while an insert of either side is in its sequence.
``FREE_ENTRIES``         Free entries. The count has changed by the time the acknowledgment
                         of an insert that takes an entry, or the election that frees one,
                         is offered at the port. Reclaim changes it with no port event.
``TOMBSTONES``           Cancelled entries not yet freed. A cancel is counted by the time
                         its acknowledgment is offered.
``LAST_PRINT``           Price of the last print, from the ``clk`` edge after its transfer
                         at the port.
``CASCADE_ELECTIONS``    Elections built in the open cascade, or in the last one after it
                         closed. Up to three of them can still be waiting to be accepted on
                         ``mt_elect_valid``. The count is cleared when a new cascade opens.
=======================  ===================================================================

7. Test access
==============

7.1 TAP instructions
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
4'b0001 and holds ``IDCODE`` after Test-Logic-Reset. Instructions are shifted
least significant bit first. The instructions are listed in the following
table. Every code not listed selects ``BYPASS``.

=====  ================  =====  ======================================================
Code   Instruction       Bits   Data register
=====  ================  =====  ======================================================
0x1    ``IDCODE``        32     32'h15E7_0001 (version 1, part 16'h5E70, manufacturer
                                field 0, bit 0 set), capture only
0x2    ``SCAN_MODE``     1      test mode; 1 feeds the ``pclk`` tree from ``clk``
0x3    ``MBIST_RUN``     2      [0] run request, [1] solid background only
0x4    ``MBIST_STATUS``  26     [0] busy, [1] done, [13:2] pass, [25:14] fail, capture
                                only
0xF    ``BYPASS``        1      captures 0
=====  ================  =====  ======================================================

``SCAN_MODE`` and ``MBIST_RUN`` update on the falling ``tck`` edge in
Update-DR and capture their current value. The instruction register updates on
the falling edge in Update-IR and Test-Logic-Reset. Only ``trst_n`` clears them. Test-Logic-Reset reached through
``tap_tms`` resets the instruction register alone. ``SCAN_MODE`` must be set before a scan test and held during it.

7.2 MBIST
---------

MBIST starts on the synchronized rising edge of the ``MBIST_RUN`` request. It
holds the functional core in reset for the whole run, so every gateway,
matcher and APB port is not ready, and the engine restarts empty (all entries
free, both ladders empty, registers at reset values) after done. It runs
March C- on all twelve macros in parallel, first with a solid background and
then, unless bit 1 of the request is set, with a checkerboard background. A
full run takes about 5,200 ``clk`` cycles. The pass and fail bit of each macro
are valid once done is set. The macro numbering and the status bits of each
macro are given in the following table.

=========  ===============================  =========  =========
Macro      Memory                           Pass bit   Fail bit
=========  ===============================  =========  =========
0 to 3     buy level table, banks 0 to 3    2 to 5     14 to 17
4 to 7     sell level table, banks 0 to 3   6 to 9     18 to 21
8 to 11    order store, banks 0 to 3        10 to 13   22 to 25
=========  ===============================  =========  =========

Bank b of a level table holds levels 256b to 256b + 255, so level[9:8]
selects the bank. Bank b of the order store holds the entries whose handle
has bits [9:8] equal to b. A run in which every macro passes reads 0x0003FFE
once done is set.

A new run needs the request to fall and rise again. The request falls with
``trst_n`` or by writing 0. The outcome when a request meets other activity is
given in the following table.

=======================================  ======================================================
Case                                     Outcome
=======================================  ======================================================
Request rises while orders, prints or    The core is reset at the start. Resting stops, orders
elections are in flight                  not yet acknowledged and elections not yet accepted are
                                         discarded, ``gw_ack_valid`` and ``mt_elect_valid``
                                         fall without a transfer, and ``mt_halt`` falls. After
                                         done, the registers hold their reset values and must
                                         be written again, and tags and election sequence
                                         numbers count from 0.
APB transfer in flight at the start      The transfer stalls for the run and completes as for
                                         ``rst_n`` (section 2.3). A write that the core
                                         performed before the start is cleared by it.
APB transfer started during the run      It stalls until done and is then performed on the
                                         reset registers. ``apb_pready`` stays low for up to
                                         about 5,200 ``clk`` cycles.
Request written 1 while already 1        No effect, whether a run is going or not.
Request written 0 during a run           The run continues to done.
Request written 0 and then 1 during a    The run restarts from its first element, with the
run                                      background bit of the second write, and its pass and
                                         fail bits are cleared. The core stays held.
Bit 1 changed without a rising request   No effect until the next start.
Request rises while ``rst_n`` holds the  No run starts. The request must be written 0 and then
core in reset                            1 after ``rst_n`` has risen. A request that rises
                                         within a few ``clk`` cycles of the release can start a
                                         run or not.
``rst_n`` during a run                   The run stops, and busy, done, pass and fail clear.
                                         The core stays in reset until ``rst_n`` rises, and no
                                         run starts until the request falls and rises again.
``trst_n`` during a run                  The request falls, the run finishes, and its status
                                         is read as usual.
``SCAN_MODE`` set during a run           The run compares the observe registers instead of the
                                         macros, so its pass and fail bits describe nothing.
=======================================  ======================================================

The MBIST status reaches the TAP from ``clk`` through synchronizers. The
fields of ``MBIST_STATUS`` in each phase of a run are given in the following
table.

=======================================  ======  ======  ==================================
Phase                                    busy    done    pass and fail
=======================================  ======  ======  ==================================
No run since ``rst_n``, or a run         0       0       all 0
stopped by ``rst_n``
Run in progress                          1       0       all 0
End of the run, for up to two ``tck``    0       0       all 0
cycles
Done, until the next start or ``rst_n``  0       1       one pass or fail bit per macro,
                                                         complementary
Up to two ``tck`` cycles after a start   0 or 1  0 or 1  as in the done phase while done
or ``rst_n`` ends the done phase                         reads 1, else all 0
=======================================  ======  ======  ==================================

Before done, the pass and fail fields read 0 and carry no result. Busy falls
up to two ``tck`` cycles before done rises, so a capture can show neither, and
a run's status is final only when done reads 1. The TAP loads the pass and
fail bits once, when the synchronized done rises, and reports done only with a
pass or fail bit for every macro, so a capture never shows done without its
bits. A capture of
``MBIST_STATUS`` needs an instruction scan after the Update-DR of
``MBIST_RUN``, which lasts longer than the synchronizers, so the first capture
after a start already shows the new run as busy, or as done with ``tck``
below 2 MHz.

7.3 Scan
--------

Scan is full muxed-D in twelve chains from ``scan_in[i]`` to ``scan_out[i]``,
shifted on ``clk`` while ``scan_en`` is high and ``SCAN_MODE`` is set.
``scan_out`` is low in the RTL, before the chains are stitched.

``SCAN_MODE`` serves production test only, and the block guarantees nothing
about its functional state while it is set or after it has changed. Setting
it during functional operation has the following effects.

* The ``pclk`` tree switches to ``clk`` through a clock mux that is not
  glitch-free, so the APB bridge can see a short clock pulse, and a transfer
  in progress can be lost or corrupted.
* Every SRAM returns its observe register in place of its contents, so walks,
  inserts, cancels and reclaim read wrong words, and the writes that follow
  can corrupt the level tables and the order store.
* A running MBIST compares the observe registers (section 7.2).

The chip must therefore change ``SCAN_MODE`` only while the APB is idle and
the gateway and matcher are idle or in test, and must assert ``rst_n`` and
``presetn`` for their minimum times with ``SCAN_MODE`` clear before the block
is used again. Work that was in the block when ``SCAN_MODE`` was set is lost.
``scan_en`` must be low outside scan test, because it selects the scan input
of every flip-flop once the chains are stitched.
