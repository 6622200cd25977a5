.. ==========================================================================
.. runs.rst : table of implementation runs
.. ==========================================================================

==============
Runs of ste
==============

Each run that reached a stage of the flow is listed in the following table.
Up to R03, slack is at the slow corner with ideal clocks, OCV derates and
uncertainty, after detailed placement. From R04 on, it is sign-off's worst over
all four modes and the slow, typical and fast corners, on the routed and
extracted layout. A dash marks a figure that the stage does not give.

=====  =============  ==========  =======  =======  ======  ========  =====  ==========  =========================
Run    RTL            Stage       WNS ps   TNS ps   Hold    Overflow  DRC    Area um2    Decision
=====  =============  ==========  =======  =======  ======  ========  =====  ==========  =========================
R01    3cc8fc3        placement   +49.6    0        --      --        --     12,142      cell count 17% over plan
R02    3cc8fc3, 768   synthesis   --       --       --      --        --     10,689      ``WINDOW_TICKS`` = 768
R03    3412c5f        placement   +128.1   0        --      --        --     10,689      trial netlist placed
R04    3412c5f        GDS         +86.2    0        +4.2    0         3      11,337      store macros spaced apart
R05    3412c5f        GDS         +73.3    0        +1.4    0         0      11,340      IR drop on VDD left open
R06    06420cb        GDS         -5.7     -26.3    +10.6   0         0      12,118      repair margins raised
R07    06420cb        GDS         +8.8     0        +7.4    0         0      12,146      one macro a leaf net
R08    06420cb        GDS         +11.4    0        +7.6    0         0      12,142      closing run
R10    06420cb        GDS         +11.4    0        +7.6    0         0      12,142      R08 repeated, release 1.0
R11    82a2967        patch       +10.8    0        +7.6    0         0      12,142      trial on R10's database
R12    82a2967        patch       +10.8    0        +7.6    0         0      12,142      release 1.1
R13    38c6573        global rt   +34.7    0        --      0         --     12,536      outline frozen, D4 path
R14    6e1e50b        GDS         +54.5    0        +11.1   0         0      13,787      views of ste1024 committed
R15    6e1e50b        GDS         +54.5    0        +11.1   0         0      13,787      R14 repeated from a clean clone
R16    a02497f        GDS         +36.0    0        +11.8   0         0      13,766      four port faults mended
=====  =============  ==========  =======  =======  ======  ========  =====  ==========  =========================

The area column is the synthesized chip area with macros, from the synthesis
report, up to R03 and for R13, and the placed cell and macro area from
sign-off for R04 to R12 and R14 to R16. Runs R13 to R16 build level ``ste1024``
(1,024 ticks, twelve macros). R13's slack is the placed slack, as for R01 to
R03, and R14's is sign-off's (its placed slack was +121.5 ps).
Overflow is global routing's, and DRC counts the detailed router's markers as
sign-off's routing check reads them.

Run R09 was a first release sign-off on the build of run R08
(runs/r09_release.rst). It ran no stage of the flow, so it has no row. Run
R10 rebuilt R08's design from a clean checkout on a new machine, with every
stage database and recorded figure equal, and is the release sign-off of
version 1.0 (runs/r10_release.rst). Runs R11 and R12 start from release 1.0's
final database and change metal and via layers only, so their RTL column
names the RTL that the patch implements. R11 tried the patch on a copy of
R10's database (runs/r11_patch_trial.rst), and R12 is the release sign-off
of version 1.1 (runs/r12_release_1_1.rst).
