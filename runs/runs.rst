.. ==========================================================================
.. runs.rst : table of implementation runs
.. ==========================================================================

==============
Runs of ste
==============

Each run that reached a stage of the flow is listed in the following table.
Slack is at the slow corner with ideal clocks, OCV derates and uncertainty,
after detailed placement. A dash marks a figure that the stage does not give.

=====  =============  ==========  =======  =======  ======  ========  =====  ==========  =========================
Run    RTL            Stage       WNS ps   TNS ps   Hold    Overflow  DRC    Area um2    Decision
=====  =============  ==========  =======  =======  ======  ========  =====  ==========  =========================
R01    3cc8fc3        placement   +49.6    0        --      --        --     12,142      cell count 17% over plan
R02    3cc8fc3, 768   synthesis   --       --       --      --        --     10,689      ``WINDOW_TICKS`` = 768
R03    3412c5f        placement   +128.1   0        --      --        --     10,689      trial netlist placed
=====  =============  ==========  =======  =======  ======  ========  =====  ==========  =========================

The area column is the synthesized chip area with macros, from the synthesis
report. Hold, overflow and DRC are left for the clock tree and routing stages.
