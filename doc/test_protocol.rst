.. ==========================================================================
.. test_protocol.rst : scan and MBIST protocols of ste
.. ==========================================================================

=============================
Goosefish-STE test protocol
=============================

1. Test access
==============

Production test reaches the block through its IEEE 1149.1 TAP and twelve scan
chains. The TAP selects scan mode, starts MBIST and reads its status, with the
instructions of the Goosefish-STE interface specification, section 7.1. The
TAP's own flip-flops are clocked by ``tck`` and are in no chain, so the test
mode that the TAP sets holds through every scan pattern.

Instructions and data registers are shifted least significant bit first.
``tap_tms`` and ``tap_tdi`` are sampled on the rising ``tck`` edge and must
change no earlier than that edge and settle within 18 ns of it. ``tap_tdo``
changes on the falling edge and is valid from 22 ns after a rising edge until
the next falling edge, so it is strobed at or just before the next rising
edge. The TAP operations used below, each from Run-Test/Idle back to
Run-Test/Idle, are given in the following table.

=================  ==============================  ============================  ==========
Operation          TMS, one bit per ``tck``        TDI                           Cycles
=================  ==============================  ============================  ==========
Reset by TMS       1 1 1 1 1 0                     any                           6
Instruction scan   1 1 0 0, then 0 0 0 1,          code bits 0 to 3 in the four  10
                   then 1 0                        shift cycles
Data scan, n bits  1 0 0, then n - 1 zeros and     data bits 0 to n - 1 in the   n + 5
                   a 1, then 1 0                   n shift cycles
=================  ==============================  ============================  ==========

The instruction register captures 0001, so the first four ``tap_tdo`` bits of
an instruction scan read 1, 0, 0, 0. The codes used below are shifted in as
given in the following table.

================  ====  ================  =======
Instruction       Code  TDI, bit 0 first  DR bits
================  ====  ================  =======
``IDCODE``        0x1   1 0 0 0           32
``SCAN_MODE``     0x2   0 1 0 0           1
``MBIST_RUN``     0x3   1 1 0 0           2
``MBIST_STATUS``  0x4   0 0 1 0           26
``BYPASS``        0xF   1 1 1 1           1
================  ====  ================  =======

2. Scan
=======

2.1 Entering scan mode
----------------------

Scan mode is selected through the TAP by the steps given in the following
table. They are those of the scan shift and capture simulations.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Hold ``trst_n``, ``rst_n`` and ``presetn`` low with ``tap_tms`` high and
      ``clk`` and ``pclk`` running, for at least 1 ``tck``, 4 ``clk`` and
      4 ``pclk`` cycles.
2     Release ``trst_n`` with ``tap_tms`` high, then ``rst_n`` and ``presetn``.
3     Reset by TMS, which leaves the TAP in Run-Test/Idle.
4     Data scan of 32 bits, which reads ``IDCODE`` as 32'h15E7_0001.
5     Instruction scan of ``SCAN_MODE`` (0x2).
6     Data scan of 1 bit with TDI 1. ``SCAN_MODE`` is set at the falling
      ``tck`` edge in Update-DR, and the ``pclk`` tree is fed from ``clk`` from
      then on.
7     Data scan of 1 bit with TDI 1, which reads back 1.
8     Stop ``tck`` low with ``tap_tms`` low. The TAP stays in Run-Test/Idle and
      holds ``SCAN_MODE`` for the whole test.
====  ==========================================================================

To leave scan mode, ``trst_n`` is pulsed low, which clears ``SCAN_MODE``, and
``rst_n`` and ``presetn`` are then applied with their clocks running, because
the chains leave every flip-flop in an arbitrary state. The ``pclk`` clock mux
is not glitch-free, so the APB logic must be reset after ``SCAN_MODE`` is
cleared.

2.2 Pin states
--------------

The state of every pin in shift and in capture is given in the following
table.

=========================================  ================================  ==================================
Pin                                        Shift                             Capture
=========================================  ================================  ==================================
``clk``                                    10 ns period, 50% duty            two rising edges 1,205 ps apart
                                                                             (section 2.3)
``scan_en``                                1                                 0
``scan_in[11:0]``                          pattern bits                      held
``scan_out[11:0]``                         strobed once per shift cycle      not strobed
``rst_n``, ``presetn``                     1                                 1
``trst_n``                                 1                                 1
``tck``                                    held low                          held low
``tap_tms``                                0                                 0
``tap_tdi``                                0                                 0
``pclk``                                   any, ignored by the clock mux     any, ignored by the clock mux
Gateway, matcher and APB inputs            held at the pattern's values      held at the pattern's values
Gateway, matcher, APB and TAP outputs      not strobed                       not strobed
=========================================  ================================  ==================================

The reset synchronizers are scan cells, so the core and APB resets come from
the chains while the reset pins stay high. Every functional output is driven
by a scanned flip-flop, so nothing needs to be strobed at the functional
outputs. The inputs must not change between the launch and capture edges.

2.3 Shift and capture sequence
------------------------------

One pattern runs as given in the following table. The unload of a pattern is
overlapped with the load of the next.

====  =========================================================================
Step  Action
====  =========================================================================
1     Load. With ``scan_en`` high, apply L rising ``clk`` edges at 100 MHz,
      where L is the length of the longest chain. ``scan_in`` changes no
      earlier than each rising edge and settles within 4.5 ns of it.
      ``scan_out`` is strobed from 5.5 ns after a rising edge up to the next.
2     Hold ``clk`` low and set ``scan_en`` low, at least 10 ns before the next
      ``clk`` edge.
3     Launch. One rising ``clk`` edge.
4     Capture. One rising ``clk`` edge 1,205 ps after the launch edge, with
      ``clk`` high for 602 ps and low for 603 ps between them.
5     Hold ``clk`` low and set ``scan_en`` high, at least 10 ns before the next
      ``clk`` edge.
6     Unload. ``scan_out`` shows the last flip-flop of each chain before the
      first shift edge, and one further flip-flop after each edge.
====  =========================================================================

Sign-off holds ``scan_en`` constant in each mode by case analysis, so its
settling time is not checked. The 10 ns before and after the capture pulses
is the protocol's allowance for it.

2.4 Chains
----------

Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. Every flip-flop
outside the TAP is in a chain, including the 512 flip-flops of the twelve
SRAM observe registers (8 x 32 + 4 x 64). The chains are ordered by placement
and grouped by clock branch, and their lengths agree within 1%. The longest
chain sets the load length L of section 2.3.

A lockup latch stands wherever a chain passes from one clock branch to
another. The branch ``mbist_clk`` is the gated clock of the MBIST controller
and the collars, and ``pclk_tree`` is the output of the ``pclk`` clock mux.
Each latch is a ``DLLx1``, clocked by the branch before it and transparent
while that clock is low, and is placed beside the first ``clk`` flip-flop
after it, which it feeds.

The chains are stitched from the ``QN`` output of each flip-flop, so the data
is inverted at every flip-flop. A bit leaves a chain of odd length inverted
and a chain of even length as it entered. A flush pattern (0011 repeated)
shifted through every chain checks this before the other patterns. The chains
of a build, with their cells in shift order, their lockup latches and their
inversion, are written to its STIL file (section 2.8).

In run R16 the twelve chains held 6,652 flip-flops: eight chains of 554 and
four of 555, whose odd length leaves a bit inverted. Chain 0 crosses from
``mbist_clk`` and chain 9 from ``pclk_tree`` to ``clk``, each through one
lockup latch.

2.5 Unknown values in capture
-----------------------------

The SRAM macros are in no chain, so their read data would be unknown in the
capture cycle. In test mode each SRAM wrapper replaces the read data with its
observe register, which is scanned (Goosefish-STE specification, section 7.2).
The sources of unknown or held values in capture, and how each is bounded, are
given in the following table.

=================================  =========================================  ==========================================
Source                             Value in capture                           Bound
=================================  =========================================  ==========================================
SRAM read data                     the observe register of the wrapper        loaded from the chains, so known
SRAM contents                      unknown, because the macros are written    never read in test mode, since the read
                                   while the chains shift                     mux selects the observe register
TAP registers on ``tck``           constant from the steps of section 2.1     ``tck`` is held, and the pattern generator
                                                                              takes test mode as 1 and the MBIST request
                                                                              and background select as last written
``mbist_clk`` branch               clocked only when its enable is 1          the enable is loaded from the chains
Spare flip-flops (after            not in a chain, D tied low                 low after the first ``clk`` edge, and
placement)                                                                    they drive nothing
Functional inputs                  held by the tester                         part of the pattern
=================================  =========================================  ==========================================

The only cells that scan cannot reach lie between the observe register's tap
and the macro pins, mostly placement buffers on the macro input nets, and the
macro leg of each read mux. Their share is given in the Goosefish-STE
specification, section 7.2. MBIST exercises them, because it writes and reads
every word of every macro through the collar and the read mux.

2.6 Fault models and patterns
-----------------------------

The scan modes serve the stuck-at and transition fault models (Fault Models,
Principles and Mechanisms, and Chapter 4, Fault Models and Test Principles,
sections 4.1 and 4.2). Their use is given in the following table.

==========================  ======================================  ============================================
Mode                        Fault model                             Pattern
==========================  ======================================  ============================================
Shift                       chain integrity                         flush pattern through every chain
Capture, launch-on-capture  transition, slow to rise and slow       load, launch edge, capture edge 1,205 ps
                            to fall                                 later, unload
Capture                     stuck-at 0 and stuck-at 1               the same sequence
==========================  ======================================  ============================================

A transition pattern needs its two vectors applied back to back (Chapter 4,
section 4.2). The launch edge applies the second vector from the state loaded
by the chains, and the capture edge samples it one ``clk`` period later.
Bridging faults are not a target, because their fault list comes from the
layout.

No pattern generator is installed on the project's build machine, so no ATPG
pattern set and no fault coverage figure (Chapter 4, section 4.3) are handed
over. A pattern set is generated from the final netlist with the pin states
of section 2.2, the sequence of section 2.3 and the constants of section 2.5.

2.7 Simulation and timing
-------------------------

The scan shift simulation (``make scan-sim``) sets ``SCAN_MODE`` by the steps
of section 2.1 and shifts a pseudo-random stream through all twelve chains of
the routed netlist. It fails unless every chain measures its planned length
and the chains hold every scan flip-flop of the netlist. It runs without
delays, so it shows connectivity, order and polarity, and the shift timing
rests on sign-off's shift mode. The scan capture simulation
(``make scan-capture``) loads the chains, applies one capture edge and
unloads them. It checks every flip-flop for an unknown value or a mismatch,
and it checks that each of the twelve wrappers unloads the values at its
macro inputs from its observe register. No simulation covers the two-edge
sequence of section 2.3. Sign-off times the shift and capture modes at the
slow, typical and fast corners.

2.8 Machine-readable protocol
-----------------------------

The protocol of this section is handed over in STIL (IEEE 1450), written to
``build/stil/ste_scan.stil`` by ``make scan-stil`` from the chain plan of the
build and the netlist of its final database. The file holds the signals and
signal groups, the twelve chains with their cells in shift order, inversion
and lockup latches, the timing of the TAP, of shift at 100 MHz and of the two
capture pulses at 1,205 ps, the ``load_unload`` and ``capture`` procedures and
a ``test_setup`` macro that selects scan mode through the TAP and sets the pin
states of section 2.2. Three patterns follow: a flush of ``0011``, a random
load, and a random load with one capture.

The unload after the capture is not derived from the chain plan. It is
recorded by a zero-delay replay of the same patterns, with that unload
masked, on the same netlist, and the file says so in a note. It is therefore
a check of the protocol and of the netlist's connections, not an independent
prediction of the captured values.

``make scan-replay`` reads the file with its own parser, which stops on any
statement that it does not know, and traces every chain in the final netlist
from ``scan_out`` back to ``scan_in``. It fails before any simulation if a
chain's length, cell order or inversion differs from the file. It then
replays the test setup through the TAP, the loads and unloads of every
pattern through every chain and the capture, in Verilator, and compares every
strobed bit. ``make scan-replay-bad`` must fail on a pattern file with two
cells of one chain swapped, on a netlist in which one chain skips a flop, and
on one expected bit flipped. The three patterns are protocol patterns only.

3. MBIST
========

3.1 Algorithm
-------------

MBIST runs March C- on all twelve macros in parallel, at speed on ``clk``. Each
element visits every word in the order given and performs its operations on
the word before it moves on. A 0 stands for the background word and a 1 for
its inverse. The elements are given in the following table.

=======  ==========  ==========  ======
Element  Order       Operations  Cycles
=======  ==========  ==========  ======
M0       ascending   w0          256
M1       ascending   r0, w1      512
M2       ascending   r1, w0      512
M3       descending  r0, w1      512
M4       descending  r1, w0      512
M5       ascending   r0          256
=======  ==========  ==========  ======

One pass takes 2,560 cycles. The march runs first with the solid background
and then with the checkerboard background, unless bit 1 of the ``MBIST_RUN``
register is set. The backgrounds are given in the following table.

============  ==============================================================
Background    Background word
============  ==============================================================
Solid         all zeros
Checkerboard  0x5555... (bit 0 set, alternate bits) at even addresses, and
              its inverse at odd addresses
============  ==============================================================

The checkerboard is logical, by bit index and address bit 0. The kit's macro
abstract does not give the physical order of bits and rows, so it is not known
whether logical neighbours are physical neighbours.

The fault classes that March C- covers are given in the following table. The
stuck-at model applies to memory address decoders as well as to logic, and
transition faults are defined in the same way as for logic (Chapter 4, Fault
Models and Test Principles, sections 4.1 and 4.2).

=================================  ===========================================================
Fault class                        Detected because
=================================  ===========================================================
Cell stuck-at 0 or 1               every cell is read as 0 (M1, M3, M5) and as 1 (M2, M4)
Transition, up or down             every cell is written from 0 to 1 (M1, M3) and read as 1
                                   later (M2, M4), and from 1 to 0 (M2, M4) and read as 0
                                   (M3, M5)
Address decoder                    each element reads the value that the previous one left
                                   before it writes the inverse, in both address orders, so
                                   an address that reaches no cell, several cells or the cell
                                   of another address reads a wrong value
Coupling between cells, unlinked   a transition in each cell is followed by reads of the cells
(inversion, idempotent, state)     above and below it, in both address orders
=================================  ===========================================================

3.2 Starting a run
------------------

The run needs ``SCAN_MODE`` clear, the core out of reset and ``clk`` running.
With ``SCAN_MODE`` set, the read data comes from the observe registers and
every macro fails. The steps from reset to start are given in the following
table.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Hold ``trst_n`` low for at least 1 ``tck`` cycle with ``tap_tms`` high,
      and ``rst_n`` low for at least 4 ``clk`` cycles with ``clk`` running.
      Release both. This clears ``SCAN_MODE`` and the run request.
2     Reset by TMS, which leaves the TAP in Run-Test/Idle.
3     Instruction scan of ``MBIST_RUN`` (0x3).
4     Data scan of 2 bits with TDI 1 then 0. Bit 0 is the run request and bit
      1 selects the solid background only. The request rises at the falling
      ``tck`` edge in Update-DR.
5     Instruction scan of ``MBIST_STATUS`` (0x4).
====  ==========================================================================

The request crosses into ``clk`` through a two-stage synchronizer, and the
run starts on its synchronized rising edge. From then on the functional core
is held in reset and every gateway, matcher and APB port is not ready. After
done, the engine restarts with empty ladders, a full free map and every
register at its reset value.

A new run needs the request to fall and rise again, so ``MBIST_RUN`` is
written with 00 after done and before the next start. A rising request during
a run restarts it, so the request is not written while a run lasts.

3.3 Status
----------

Each Capture-DR of ``MBIST_STATUS`` loads the status anew. The status is
polled with data scans until bit 1 (done) reads 1. A poll can shift only bits
0 and 1 and leave through Exit1-DR, because the register is capture only. When
done reads 1, one full 26-bit scan reads the result. The bits are given in the
following table, as ``rtl/ste_tap.sv`` captures them.

=======  ============  ==============================================================
Bits     Field         Content
=======  ============  ==============================================================
0        busy          1 while the run lasts, through a synchronizer
1        done          1 from the end of the run until the next start or ``rst_n``
13:2     pass[11:0]    pass bit of macros 0 to 11, valid when done is 1, else 0
25:14    fail[11:0]    fail bit of macros 0 to 11, valid when done is 1, else 0
=======  ============  ==============================================================

Done is loaded in the TAP together with the pass and fail bits, so a capture
never shows done before the bits that it qualifies. At done, pass and fail are
complements for every macro. A run in which every macro passed reads
0x0003FFE. A ``trst_n`` pulse after done leaves the status readable, and
``rst_n`` clears it. The macros and their bits are given in the following
table. Their places in the block are given in the Goosefish-STE
specification, section 8.2.

=====  ============================================  ===================  ====  ====
Macro  Instance                                      Master               Pass  Fail
=====  ============================================  ===================  ====  ====
0      ``u_engine.u_buy_table[0].u_sram.u_macro``    ``fakeram7_256x32``  2     14
1      ``u_engine.u_buy_table[1].u_sram.u_macro``    ``fakeram7_256x32``  3     15
2      ``u_engine.u_buy_table[2].u_sram.u_macro``    ``fakeram7_256x32``  4     16
3      ``u_engine.u_buy_table[3].u_sram.u_macro``    ``fakeram7_256x32``  5     17
4      ``u_engine.u_sell_table[0].u_sram.u_macro``   ``fakeram7_256x32``  6     18
5      ``u_engine.u_sell_table[1].u_sram.u_macro``   ``fakeram7_256x32``  7     19
6      ``u_engine.u_sell_table[2].u_sram.u_macro``   ``fakeram7_256x32``  8     20
7      ``u_engine.u_sell_table[3].u_sram.u_macro``   ``fakeram7_256x32``  9     21
8      ``u_engine.u_order_store[0].u_sram.u_macro``  ``fakeram_256x64``   10    22
9      ``u_engine.u_order_store[1].u_sram.u_macro``  ``fakeram_256x64``   11    23
10     ``u_engine.u_order_store[2].u_sram.u_macro``  ``fakeram_256x64``   12    24
11     ``u_engine.u_order_store[3].u_sram.u_macro``  ``fakeram_256x64``   13    25
=====  ============================================  ===================  ====  ====

As an example, a run with a data bit stuck in ``u_buy_table[3]`` and
``u_sell_table[3]``, the fault case of the SVF replay (``make
mbist-replay-faults``), must read 0x0223DDE.
That is busy 0, done 1, pass 0xF77 and fail 0x088, so macros 3 and 7 failed.

3.4 Run time
------------

The march takes 2 x 2,560 = 5,120 ``clk`` cycles. The request synchronizer
and the start add three cycles, and six drain cycles let the last read reach
its fail flag, so the core sets done about 5,130 cycles (6.2 us) after the
falling ``tck`` edge in Update-DR, at which the request rises. The SVF replay
counts from the rising edge that leaves Update-DR, half a ``tck`` cycle
later, and read 5,113 cycles on the final netlist of run R16. Done then reaches the TAP through a two-stage synchronizer and the
hold register, in three ``tck`` cycles. Every macro is 256 words deep and all
twelve run together, so the run time does not depend on the macro count. A
run with the solid background only takes half the march.

The testbench counts the ``clk`` cycles from Update-DR to the Capture-DR of
the first status that shows done, so its count includes the poll interval. It
prints the count as ``FIGURE mbist_cycles`` and fails a run beyond 20,000
cycles.

3.5 Meaning of a fail
---------------------

A fail bit of 1 means that at least one read of that macro, in any element of
either background, returned a word other than the expected one. The fault can
lie in the macro's cells, its address decoder or its read and write circuits,
on the wires between the collar and the macro, in the macro leg of the
wrapper's read mux, or in the collar's compare. The fail flag is sticky and
records no address or bit, so the result locates the fault to one macro and
no further. The macros have no spare rows or columns, so a fail of any macro
is a fail of that copy of the block.

A fail of all twelve macros points first to ``SCAN_MODE`` left set or to the
clock. A fail that appears at 830 MHz but not with ``clk`` slowed separates a
timing fault from a defect, because every step of the run is synchronous to
``clk``. The SRAM timing at the slow corner is an estimate, because the
macros have a typical view only. A status that still shows neither busy nor
done a few ``tck`` cycles after a start means that the request did not rise,
because it was already 1, or that ``rst_n`` stopped the run.

3.6 Machine-readable protocol
-----------------------------

The sequence of this section is handed over as an SVF program, written to
``build/mbist/ste_mbist.svf`` by ``make mbist-svf`` from the instruction codes
and register lengths of section 1. It resets the TAP, checks ``IDCODE``,
writes ``MBIST_RUN`` with both backgrounds, waits 589 ``tck`` cycles in
Run-Test/Idle and reads ``MBIST_STATUS`` under a full mask, expecting busy 0,
done 1, every pass bit set and no fail bit::

    SDR 26 TDI (0000000) TDO (0003FFE) MASK (3FFFFFF);

The wait is the 20,000-cycle limit at 830.08 MHz (602 ``tck`` cycles) less
the 13 cycles from the instruction scan of ``MBIST_STATUS`` to its
Capture-DR, so the status is captured 19,983 ``clk`` cycles after the start.
The wait does not depend on the status length, because the status is
captured before it is shifted.

``make mbist-replay`` plays the program on the final routed netlist with the
SRAM models, in Verilator without delays, through the project's own player of
the SVF statements that the program uses (any other statement stops it). It
compares every scan and prints each macro's pass and fail bit, with the bit
order traced in the netlist from the status register through the MBIST
controller to each collar's fail flag, so the macro count and the status
length come from the netlist. The cycle count from the start to done is
printed beside it. ``make mbist-replay-faults`` holds data bit 5 at 1 in the
models of two macros (``MBIST_FAULTS`` in flow/mbist.mk). ``make
mbist-svf-bad`` writes ``MBIST_RUN`` with a wrong code (0x5, which selects
``BYPASS``), so no run starts.

The replay has no delays, and the timing of the MBIST run is sign-off's
``mbist`` mode. In release 1.x a replay with delays from the final layout was
tried and not run to the end. ``write_sdf`` at the slow corner gave a 52 MB
file in 2.5 minutes, but the kit's Verilog models cover the RVT cells only
(the netlist is almost all LVT), Icarus Verilog ignores their timing checks
and takes only the typical value, and reading the file's interconnect section
had not finished after nine minutes. Verilator reads no SDF.

4. Exit criteria
================

The protocols are accepted on the final routed netlist of a release by the
checks given in the following table. Each runs in ``make signoff``. The two
MBIST bad cases are rows of the table, and each scan check also runs on its
own bad case (a ``-bad`` target), on which it must fail.

=======================================  ==============================  ==============================================
Criterion                                Check                           Pass condition
=======================================  ==============================  ==============================================
Every macro passes MBIST within          ``make mbist-replay``           every scan of the SVF program matches, with
20,000 core cycles, driven by the TAP                                    12 pass bits set and no fail bit, captured
                                                                         19,983 ``clk`` cycles after the start
A fault planted in two macros fails      ``make mbist-replay-faults``    the replay fails, and the macros whose fail
exactly those two                                                        bit is set are exactly the planted ones
A wrong instruction code fails           ``make mbist-svf-bad``          the replay with ``MBIST_RUN`` written as 0x5
                                                                         fails with a mismatch
Twelve chains within 1% of each other    ``make scan-sim`` and           every chain shifts its planned length, and
                                         ``make final-check``            the chains hold every scan flip-flop
One capture through every chain          ``make scan-capture``           no unknown value and no mismatch, and all
                                                                         twelve wrappers unload their macro inputs
STIL file matches the netlist            ``make scan-replay``            every strobed bit of the three patterns
                                                                         matches
=======================================  ==============================  ==============================================

The testbench runs the same MBIST protocol at the ports (``test=mbist`` and
``test=mbist_fault``), on the RTL and in sign-off's gate-level simulation.
Every check of the table passed on the final netlist of run R16, in its
sign-off and own checks; the release run of 2.0 has not been made.
