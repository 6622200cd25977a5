.. ==========================================================================
.. r02_window_size.rst : window size chosen from the cell counts
.. ==========================================================================

=========================
R02. Window size of 768
=========================

The sizing rule of the specification keeps the ``WINDOW_TICKS`` value whose
synthesized count is nearest 50,000 instances. The RTL of R01 was synthesized
again with ``VERILOG_TOP_PARAMS`` set to 768, and the report gave::

    52269 1.07E+04 cells
    Chip area for module '\ste': 10689.084560

The counts are compared in the following table.

=============  ===========  ==================  ===============
Window ticks   Macros       Synthesized cells   From 50,000
=============  ===========  ==================  ===============
1,024          12           58,660              +8,660
768            10           52,269              +2,269
=============  ===========  ==================  ===============

A window of 1,280 ticks adds level tables and bitmap logic and can only move
further away, so it was not synthesized. The top parameter was set to 768,
which leaves three level tables a side and ten macros. The MBIST status
register shrinks to 22 bits, and the floorplan places one facing pair and one
single level table on each side.
