.. ==========================================================================
.. integration.rst : placing sixteen ste copies in the chip
.. ==========================================================================

===============================
Goosefish-STE integration notes
===============================

1. Block
========

``ste`` is a flat ASAP7 hard block. Release 2.0, signed off as level
``ste1024``, has a window of 1,024 ticks, twelve SRAM macros and a die of
113.94 x 227.88 um, whose origin is its south-west corner. The chip places
sixteen copies, one for each actively traded contract. Each copy abuts its
gateway and its matcher on the long west edge and takes APB, TAP, scan,
``clk`` and ``rst_n`` on the south edge. Signals are routed on M1 to M7
inside the block, and M8 and M9 carry the supply mesh.

Every figure in sections 2 to 4 and in section 6 follows from the RTL, the
constraints or the floorplan scripts of release 2.0. Release 2.0 has no
routed and signed-off layout yet, so these sections give no slack, skew,
power or drop of the block.

2. Pins
=======

2.1 West edge
-------------

The west edge carries the gateway and matcher interfaces on M4, in the order
that was frozen with the outline of release 1.0 (Goosefish-STE interface
specification, section 3). The gateway pins fill the north half of the edge,
above the die centre at y = 113.94 um, and the matcher pins the south half.
Within each interface the order is valid, ready, then data from the most
significant bit down. Each half spreads its pins evenly over the free M4
tracks at a mean pitch of about 0.55 um, and every pin is 0.192 um deep and
0.024 um wide. The pin positions at x = 0 are given in the following table,
from north to south.

=====  ========================  ===  =============  ============
Order  Pins                      Dir  First y (um)   Last y (um)
=====  ========================  ===  =============  ============
1      ``gw_order_valid``        in   224.556
2      ``gw_order_ready``        out  223.980
3      ``gw_order_data[127:0]``  in   223.452        152.892
4      ``gw_ack_valid``          out  152.316
5      ``gw_ack_ready``          in   151.788
6      ``gw_ack_data[63:0]``     out  151.212        116.220
7      ``mt_print_valid``        in   111.660
8      ``mt_print_ready``        out  111.084
9      ``mt_print_data[63:0]``   in   110.556        75.708
10     ``mt_elect_valid``        out  75.180
11     ``mt_elect_ready``        in   74.604
12     ``mt_elect_data[127:0]``  out  74.076         3.900
13     ``mt_halt``               out  3.324
=====  ========================  ===  =============  ============

The pins keep the order of release 1.0, but the edge is 17.28 um longer, so
their positions differ from those of release 1.x. The insert unit is placed behind the
gateway pins, and the election unit and cascade control behind the matcher
pins (Goosefish-STE specification, section 8.2). A neighbour that presents
its pins in the same order at the same positions connects with straight wires
across the abutment.

2.2 South edge
--------------

The south edge carries the other 115 pins on M5 at a 0.24 um pitch, 0.024 um
wide and 0.192 um deep. They lie in the die margin below the core, which the
level tables leave free on M5, so no span of the edge is skipped. APB and TAP
pins are packed from the west, ``clk`` and ``rst_n`` are centred on the die
centre at x = 56.97 um, and the scan pins follow them to the east. The
positions at y = 0 are given in the following table, from west to east.

========================  ===  =============  ============
Pins                      Dir  First x (um)   Last x (um)
========================  ===  =============  ============
``pclk``                  in   3.084
``presetn``               in   3.324
``apb_psel``              in   3.564
``apb_penable``           in   3.804
``apb_pwrite``            in   4.044
``apb_paddr[11:0]``       in   4.284          7.260
``apb_pwdata[31:0]``      in   7.500          14.988
``apb_prdata[31:0]``      out  15.228         22.668
``apb_pready``            out  22.908
``apb_pslverr``           out  23.148
``tck``                   in   23.388
``trst_n``                in   23.628
``tap_tms``               in   23.868
``tap_tdi``               in   24.108
``tap_tdo``               out  24.348
``clk``                   in   56.844
``rst_n``                 in   57.084
``scan_en``               in   57.324
``scan_in[11:0]``         in   57.564         60.204
``scan_out[11:0]``        out  60.444         63.084
========================  ===  =============  ============

Each bus runs from its most significant bit at the first position to bit 0
at the last.

3. Supply
=========

3.1 Bump grid
-------------

The top grid of the block is designed from the chip's bump grid. The block
assumes that the bumps of each rail lie on a 50 um pitch in x and y, counted
from its origin, with VDD bumps at (2.65 + 50i, 30.3 + 50j) um and VSS bumps
at (27.65 + 50i, 5.3 + 50j) um. The bumps that land on the block are given in
the following table.

======  ======================  ====================================  =====
Rail    Columns x (um)          Rows y (um)                           Bumps
======  ======================  ====================================  =====
VDD     2.65, 52.65, 102.65     30.3, 80.3, 130.3, 180.3              12
VSS     27.65, 77.65            5.3, 55.3, 105.3, 155.3, 205.3        10
======  ======================  ====================================  =====

Because each rail repeats every 50 um, copies in one orientation that share
one uniform bump array must have origins that differ by multiples of 50 um in
x and in y. Copies abutted at the die pitch (113.94 um across, 227.88 um
along the long edge) do not meet this, so the chip must either space the
copies on a multiple of 50 um or give each copy a bump map of its own at the
positions above.

Unlike the 1.x die, the 2.0 die is not symmetric about its centre with
respect to the bump pattern. A mirrored copy sees the pattern shifted from
its own south-west corner. On one uniform bump array a copy in MY must sit
8.64 um further west, modulo 50 um, than a copy in R0, a copy in MX 17.28 um
further south, and a copy in R180 both.

3.2 Supply pins
---------------

The supply pins are the M9 straps of VDD and VSS. Each bump column carries a
bus of five M9 straps of its rail, 2.0 um wide at a 5 um pitch with the middle
strap on the bump, and each bump row a bus of five M8 straps laid out the same
way. The middle straps of a bus cross on the bump. The grid is designed for
bumps on those crossings, and sign-off feeds each rail at its bumps only. The
buses repeat every 50 um from the core edge and stop at the core (x from 1.08
to 112.86 um, y from 1.08 to 226.80 um), so a bus next to the core edge keeps
only the straps that fit inside it. The M9 straps run the height of the core.

3.3 Static IR drop
------------------

The requirement limits the static drop to 3% of 0.7 V on each rail at 1.25
times the power of the workload, which is the MBIST run or the sustained
cascade, whichever draws more. Sign-off measures the block's drop from its own
bumps to its cells, at the workload's power, against 3% / 1.25 = 2.4%. The
drop in the package, the bumps and the chip grid above them adds to the
block's drop, so it must fit in what the block leaves of 3% at 1.25 times the
workload's power. At the block's limit nothing is left, so the chip's share is
only the block's margin below 2.4%, scaled by 1.25.

Sign-off adds the specification's macro power to the Liberty power of each
macro, so it counts nearly three times the macro power of the specification
(Goosefish-STE specification, section 8.4). The drop that sign-off reports
therefore overstates the drop at the specification's power.

In run R14 the MBIST run drew 58.73 mW and the sustained cascade 57.52 mW at
the typical corner, so the MBIST run is the workload. In run R16 the MBIST
run drew 58.70 mW, and the worst static drop was 1.61% (11.3 mV) on VDD, at
a buy level-table macro near the north edge, and 1.32% (9.3 mV) on VSS,
which leaves the chip 0.79 and 1.08 points of the 2.4% at the workload's
power.

3.4 Leakage and SLVT share
--------------------------

SLVT cells are limited to 25% of the cells, because the sixteen copies share
the chip's leakage budget. flow/check_floorplan.py measures the share on the
routed database, leaving out fill, decap and tap cells and the macros. The
leakage of one copy is summed from the instance table of sign-off's power
analysis at the typical corner. The macro part rests on the typical-only SRAM
view, so it is an estimate, and sixteen copies draw sixteen times it.

In run R16, 246 of the 69,498 cells of the routed database were SLVT
(0.35%), and sign-off's power analysis gave 1.64 mW of leakage for one copy
at the typical corner.

4. Clocks and resets
====================

4.1 Clocks
----------

The three clocks enter on south-edge pins and are asynchronous to each other
in functional mode. They are listed in the following table.

=========  ============  =========  =================================================
Clock      Frequency     Period     Source and use
=========  ============  =========  =================================================
``clk``    830.08 MHz    1,205 ps   chip clock tree, the 53.125 Gb/s lane rate
                                    divided by 64, shared with the gateway and the
                                    matcher, also the scan and MBIST clock
``pclk``   100 MHz       10 ns      APB clock, unused in scan shift and capture
``tck``    25 MHz        40 ns      TAP clock, shared by all copies
=========  ============  =========  =================================================

The block is signed off with a clock uncertainty of 36 ps for setup and 8 ps
for hold, a derate of 5% on cells and nets, and 10% on the macros, which have
a typical view only. Its port registers must be clocked within 60 ps (5% of
the period) of the mean clock arrival, and the clock-pin slew inside the
block is held to 60 ps.

In run R16 the mean arrival of ``clk`` at the port registers was 293 ps at
the slow corner, 217 ps at the typical and 174 ps at the fast one, with
port registers within 17 ps of it (60 ps allowed), a skew of 34 ps over all
``clk`` registers and a worst clock-pin slew of 53.7 ps. The mean arrivals
of ``pclk`` and ``tck`` at the slow corner were 110 ps and 113 ps.

4.2 Resets
----------

Each domain has its own active-low reset pin. The minimum lengths are given in
the following table. Their derivation and the effect of each reset are given
in the Goosefish-STE interface specification, section 2.2.

===========  ====================  ============================  ==================
Reset        Minimum low time      Clock that must run           Synchronizer
===========  ====================  ============================  ==================
``rst_n``    4 ``clk`` cycles      ``clk``                       two stages on clk
             (4.82 ns)
``presetn``  4 ``pclk`` cycles     ``pclk`` (``clk`` in scan     two stages on the
             (40 ns)               shift and capture)            pclk tree, two on
                                                                 clk
``trst_n``   1 ``tck`` cycle       none, asynchronous            none
             (40 ns)
===========  ====================  ============================  ==================

The resets can be asserted in any combination and order, and each is timed
only as a bound of 1,205 ps from its pin into the block, with no hold check.
The chip must observe the following rules.

* ``clk`` must run while ``rst_n`` is low and ``pclk`` while ``presetn`` is
  low, because both resets act synchronously after their synchronizers.
* ``pclk`` can stop while no APB transfer is in progress.
* ``trst_n`` must be asserted at power-up, and can be held low in mission mode.
  Only ``trst_n`` clears ``SCAN_MODE`` and the MBIST request, and a
  ``SCAN_MODE`` left set would feed the APB logic from ``clk`` and replace the
  SRAM read data.
* ``tap_tms`` must be high while ``trst_n`` rises, as IEEE 1149.1 requires, so
  the TAP stays in Test-Logic-Reset whichever ``tck`` edge sees the release.
  The block's constraints rely on this.
* After an MBIST run every register is at its reset value, so the
  configuration must be written again over APB.

5. Port timing
==============

5.1 Budgets
-----------

Every input is captured in a flip-flop and every output is driven by one, so
each port path inside the block is one register from the pin. The budgets in
the following table are the external share of the period. Each delay is
counted at the pin from the mean arrival of the clock at the block's
registers, and every minimum delay is 0. In the block's sign-off every input
is driven by a ``BUFx2_ASAP7_75t_L`` and every output carries the load given.

=======  ===  ==============================================  ======  ==========  ======
Group    Dir  Ports                                           Clock   Max delay   Load
=======  ===  ==============================================  ======  ==========  ======
Gateway  in   ``gw_order_valid``, ``gw_order_data``,          clk     603 ps
              ``gw_ack_ready``
Gateway  out  ``gw_order_ready``, ``gw_ack_valid``,           clk     542 ps      4 fF
              ``gw_ack_data``
Matcher  in   ``mt_print_valid``, ``mt_print_data``,          clk     482 ps
              ``mt_elect_ready``
Matcher  out  ``mt_print_ready``, ``mt_elect_valid``,         clk     482 ps      4 fF
              ``mt_elect_data``, ``mt_halt``
APB      in   ``apb_psel``, ``apb_penable``, ``apb_pwrite``,  pclk    4,500 ps
              ``apb_paddr``, ``apb_pwdata``
APB      out  ``apb_prdata``, ``apb_pready``,                 pclk    4,500 ps    10 fF
              ``apb_pslverr``
TAP      in   ``tap_tms``, ``tap_tdi``                        tck     18 ns
TAP      out  ``tap_tdo``                                     tck     18 ns       10 fF
Scan     in   ``scan_en``, ``scan_in``                        clk     45% of T
Scan     out  ``scan_out``                                    clk     45% of T    10 fF
=======  ===  ==============================================  ======  ==========  ======

The APB, TAP and scan budgets are 45% of the period T of their clock. The scan
budget is therefore 542 ps at 1,205 ps and 4,500 ps in scan shift, and in
shift and capture the APB ports are timed against ``clk`` in the same way.
``tap_tdo`` changes on the falling ``tck`` edge.

5.2 Gateway and matcher
-----------------------

The block assumes the following of its two neighbours.

* Each interface runs from a register in one block to a register in the
  other, on ``clk`` from the same tree. The neighbour's boundary registers are
  clocked at the block's mean clock arrival, within the budgets of section 5.1.
* The gateway's inputs settle within 603 ps of the clock edge at the pin, and
  the gateway captures the block's outputs with at most 542 ps of wire and
  setup. The matcher uses at most 482 ps in each direction.
* Both hold valid and data until ready is seen, as the Goosefish-STE interface
  specification, section 3, defines a transfer. Ready outputs are low during
  a reset and for the whole of an MBIST run, about 6.2 us.
* The matcher's round trip, from an accepted election to the print that it
  causes arriving at the block, is at least four cycles shorter than
  ``QUIET_CYCLES`` (64 ``clk`` cycles after reset). Otherwise a cascade closes between round trips, and its
  band reference and count start again (Goosefish-STE specification,
  section 5.4).
* MBIST is started only while the gateway and the matcher are idle or in test,
  because the run resets the engine and discards the work in it.

5.3 Liberty models
------------------

The Liberty timing models of the block are written for the functional mode
only, at the slow, typical and fast corners. Their use is given in the
following table.

========  =================  ==================================================
Model     Cell libraries     Used at the chip for
========  =================  ==================================================
slow      SS                 setup of the paths to and from the block's pins
typical   TT                 nominal timing
fast      FF                 hold of the paths to and from the block's pins
========  =================  ==================================================

The following rules apply to every model.

* A model is used only at the corner at which it was written, with the chip's
  own libraries of that corner.
* The clock arcs start at the clock pin. The block's tree is timed inside
  the model with the edge that a ``BUFx2_ASAP7_75t_L`` gives at the pin, as in
  the block's own sign-off, and that driver's own delay is then taken out of
  every arc. The chip times ``clk``, ``pclk`` and ``tck`` with the real driver
  of its own tree, counted once. A much slower edge at the pin than that of a
  ``BUFx2_ASAP7_75t_L`` lengthens the block's insertion beyond the model.
* Each output has two clock-to-output arcs, one with the late arrival and one
  with the early arrival at the sign-off load, kept apart by the conditions
  ``clk`` and ``!clk``. With no case analysis on ``clk``, a timer takes both,
  so setup reads the late arc and hold the early one. The setup and hold
  arcs of the data inputs were timed with a ``BUFx2_ASAP7_75t_L`` driving
  each pin's own net inside the block, as in the block's sign-off, and that
  driver's delay into the pin's capacitance, lumped, was then taken out of
  them, since the chip counts its own driver into that capacitance.
* The chip times the block's instance with sign-off's derates, as it times
  every other cell. They are set for the whole design and are not overridden
  for the instance::

      set_timing_derate -early 0.95 -cell_delay
      set_timing_derate -late  1.05 -cell_delay
      set_timing_derate -early 0.95 -net_delay
      set_timing_derate -late  1.05 -net_delay

  These reach the clock-to-output arcs, which hold underated timing. The
  10% of instances with a typical view only never applies to the block,
  whose models cover SS, TT and FF. Setup and hold arcs take a derate only
  from ``-cell_check``, which is not set, so the arcs of the data inputs are
  written with the block's own derates already in them, less the share of
  the clock driver, which the chip derates itself. A ``-cell_check`` derate
  or an instance derate on the block would count its derates twice or take
  them off its outputs, so neither may be set. The input arcs carry the
  block's 5% whatever derates the chip uses, while the outputs follow the
  chip's.
* ``make check-liberty-model`` times each model in a wrapper against flat
  timing of the block, port by port, once with the func mode's derates and
  once without. It fails where a model is more than 1 ps optimistic in
  either, or more than 12 ps pessimistic with derates. Without derates the
  input arcs read pessimistic by their derate, which the check reports and
  does not bound. The resets ``rst_n``, ``presetn`` and ``trst_n`` and the
  clock crossings are bounded with ``-ignore_clock_latency``, which a model
  cannot hold, and ``scan_en`` is held by case analysis, so none of these are
  compared. The hold check of ``scan_in[9]``, whose register is on ``pclk``
  while its budget counts from ``clk``, is such a crossing, and its arc takes
  the largest hold derate of any input.
* The SRAM macros have a typical view only, which the slow and fast models use
  as well. No port arc passes through a macro, because every port is one
  register from the pin, so the arcs at the pins do not depend on that view.
  Internal paths through a macro are estimates at every corner.
* Scan shift, capture and MBIST are not in the models. The chip times the scan
  pins and ``scan_en`` in those modes from the budgets of section 5.1, and the
  block's own sign-off covers its inside in all four modes. The TAP pins are
  in the functional mode and therefore in the models.
* Hold margin is small. In run R16 the worst hold slack of the block was
  +11.8 ps at the fast corner, from ``apb_pwdata[21]`` into the bridge's
  write-data register, and flat timing at the top level can read it a few
  picoseconds worse than the block alone. The worst functional setup slack
  in run R16 was +54.8 ps at the slow corner.

Models written from the final database of run R16, with the parasitics of
that run's sign-off extraction, compare with flat timing of
the block as given in the following table. Each range runs from the highest
to the lowest difference of model slack less flat slack over all compared
ports, so a positive figure is optimistic, and 0.0 stands for less than
0.05 ps either way. The outputs are within 0.05 ps in every row.

======  =====  ===================  ======================
Corner  Check  With derates (ps)    Without derates (ps)
======  =====  ===================  ======================
SS      setup  0.0 to -0.1          0.0 to -38.8
SS      hold   +0.4 to 0.0          0.0 to -19.2
TT      setup  0.0                  0.0 to -27.6
TT      hold   +0.2 to 0.0          0.0 to -14.4
FF      setup  0.0                  0.0 to -21.5
FF      hold   +0.2 to 0.0          0.0 to -11.4
======  =====  ===================  ======================

``make check-liberty-model`` passes on these models at SS, TT and FF, and
its two bad cases are caught. These are the committed views.

6. Test integration of sixteen copies
=====================================

6.1 TAP chain
-------------

The sixteen TAPs are chained as IEEE 1149.1 allows. ``tck``, ``tap_tms`` and
``trst_n`` are shared by all copies, and ``tap_tdo`` of each copy drives
``tap_tdi`` of the next. Bits for the copy nearest the chip's TDO are shifted
in first and come out first. The register lengths seen through the chain are
given in the following table.

=======================================  ======================================
Access                                   Length through the chain
=======================================  ======================================
Instruction register                     64 bits (16 x 4)
One copy addressed, 15 in ``BYPASS``     15 bits plus the addressed register
``SCAN_MODE`` in every copy              16 bits
``MBIST_RUN`` in every copy              32 bits
``MBIST_STATUS`` in every copy           416 bits (16 x 26)
``IDCODE`` in every copy                 512 bits
=======================================  ======================================

Every copy captures 0001 in its instruction register and has the same
IDCODE (32'h15E7_0001), so an instruction scan or an IDCODE read checks the
chain, but a copy is identified only by its position in it. Releases 1.x and
2.0 have the same IDCODE, so the window of a copy is read from its ``ID``
register over APB. The path from ``tap_tdo`` of one copy to ``tap_tdi`` of the
next starts at the falling ``tck`` edge, so it has half a ``tck`` period
(20 ns) less the ``tck`` skew between the two copies. The chip times it with
the Liberty models.

6.2 Scan
--------

The sixteen copies have 16 x 12 = 192 chains. Each copy scans every
flip-flop outside its TAP, including the 512 flip-flops of its twelve SRAM
observe registers (8 x 32 + 4 x 64), in twelve chains whose lengths agree
within 1%. A load at 100 MHz takes as many shift cycles as the longest chain
holds flip-flops. The chains of a build, with their lengths, are listed in
its STIL file (Goosefish-STE test protocol, section 2.8). Bringing every
chain out needs 192 scan inputs and 192 scan outputs. Because the copies are
identical, the chip can also feed the same 12 scan inputs to several copies,
provided that each copy's outputs are still observed on their own pins or
through a compactor of the chip. If the chip joins chains of different copies
into one, it must place a lockup latch at each join, because the copies sit
on different branches of the ``clk`` tree.

``SCAN_MODE`` must be set in every copy whose chains are shifted, and
``scan_en`` can be shared. The chip's clock source must give the block's
``clk`` pin the shift clock and the two at-speed capture pulses, because the
block has no clock controller of its own. The sequences, pin states and chains
are given in the Goosefish-STE test protocol, section 2.

6.3 MBIST
---------

MBIST can be started in one copy with the other fifteen in ``BYPASS``, or in
all copies at once by loading ``MBIST_RUN`` in every instruction register and
setting the run request of each copy in one data scan. The copies then start
within a ``clk`` cycle or two of each other, at the synchronized edge of their
own request. A read of all sixteen status registers is a data scan of 416
bits, which takes 421 ``tck`` cycles (16.8 us) and so lasts longer than the
run itself (about 5,130 ``clk`` cycles, 6.2 us). A broadcast run is therefore
best read once after a fixed wait. A wait of 20,000 ``clk`` cycles (24.1 us)
covers the bound of the specification. A broadcast run draws sixteen times
the MBIST power of one copy, which the chip's supply must carry, or the
copies are started in groups. The sequences and the status bits are given in
the Goosefish-STE test protocol, section 3.
