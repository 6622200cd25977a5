.. ==========================================================================
.. r09_release.rst : release 1.0 on the closing run's build
.. ==========================================================================

=============================================
R09. Release 1.0
=============================================

Run R09 released the design of run R08 as 1.0 at commit 9b609b9. The
checkout of run R08 was brought forward from 549d02e to 9b609b9, whose changes
touch no input of the flow (the RTL, constraints, flow configuration and
scripts are those of 549d02e, and the views' headers name that commit). On
R08's build the following steps then ran, from 18:40 to 19:11 UTC::

    make scan-stil scan-replay scan-replay-bad
    make mbist-replay mbist-replay-faults mbist-svf-bad
    make views
    make check-lef check-lef-bad check-liberty-model
    signoff run signoff/ste.toml --release --out build/signoff/release

The flow was not run again for the release, so run R08's ``make signoff`` from
a clean checkout is the release's build, and this record holds only the steps
above.

Result
------

The verdict line of the release run was::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  faults       6 of 6 items passed, 368 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ste: 31 passed; not applicable: frozen, antenna, levels

The ``rebuilt`` check compared the committed LEF, the three Liberty models and
the four SDCs with those that ``make views`` had just written (8 of 8 items
equal), and the ``faults`` check planted the six project faults in copies of
the project and its build, and each was caught::

    pass pin_out_of_order: the command exited with 2 and printed 'west-edge pins are out of the frozen order'
    pass chain_on_synchronizer: the command exited with 2 and printed 'ends on the synchronizer first stage'
    pass lockup_latch_missing: the command exited with 2 and printed 'no lockup latch between'
    pass scan_chain_cut: the command exited with 2 and printed 'ScanStructures do not match the netlist'
    pass svf_wrong_code: the command exited with 2 and printed 'MISMATCH'
    pass macro_stuck_bit: the command exited with 2 and printed 'failing macros (1 of 10): u_engine.u_order_store[2].u_sram.u_macro'

Scan protocol
-------------

``make scan-stil`` wrote build/stil/ste_scan.stil from R08's chain plan and
final netlist. ``make scan-replay`` matched every chain's length, order and
inversion and replayed the TAP setup, the three patterns and the capture.
The replay printed the following lines::

    chain     pattern_0     pattern_1     pattern_2        unload  result
        0        masked        492 ok        492 ok        492 ok  PASS
        1        masked        492 ok        492 ok        492 ok  PASS
        2        masked        492 ok        492 ok        492 ok  PASS
        3        masked        492 ok        492 ok        492 ok  PASS
        4        masked        493 ok        493 ok        493 ok  PASS
        5        masked        493 ok        493 ok        493 ok  PASS
        6        masked        493 ok        493 ok        493 ok  PASS
        7        masked        493 ok        493 ok        493 ok  PASS
        8        masked        493 ok        493 ok        493 ok  PASS
        9        masked        493 ok        493 ok        493 ok  PASS
       10        masked        493 ok        493 ok        493 ok  PASS
       11        masked        493 ok        493 ok        493 ok  PASS
      tap  tap_tdo 38 strobes, 0 wrong  PASS
    stil_replay: run time 139 s
    stil_replay: PASS

``make scan-replay-bad`` failed on the pattern file with two cells of chain 4
swapped, as intended.

MBIST protocol
--------------

``make mbist-replay`` played build/mbist/ste_mbist.svf on the final routed
netlist with the SRAM models, without delays::

    svf_replay: 8 scans compared, 0 mismatches
    svf_replay: MBIST_STATUS 0x000FFE, busy 0, done 1
      Macro                                        Pass bit Fail bit  Result
      u_engine.u_buy_table[0].u_sram.u_macro              2       12  PASS
      u_engine.u_buy_table[1].u_sram.u_macro              3       13  PASS
      u_engine.u_buy_table[2].u_sram.u_macro              4       14  PASS
      u_engine.u_sell_table[0].u_sram.u_macro             5       15  PASS
      u_engine.u_sell_table[1].u_sram.u_macro             6       16  PASS
      u_engine.u_sell_table[2].u_sram.u_macro             7       17  PASS
      u_engine.u_order_store[0].u_sram.u_macro            8       18  PASS
      u_engine.u_order_store[1].u_sram.u_macro            9       19  PASS
      u_engine.u_order_store[2].u_sram.u_macro           10       20  PASS
      u_engine.u_order_store[3].u_sram.u_macro           11       21  PASS
    svf_replay: failing macros (0 of 10): none
    svf_replay: 5130 clk cycles from Update-DR of MBIST_RUN to done, 19983 to Capture-DR of the status read (limit 20000)
    svf_replay: run time 170 s

``make mbist-replay-faults`` planted bit 5 stuck at 1 in the buy table 2 and
order store 1 models, and exactly those two read fail
(``failing macros (2 of 10)``). ``make mbist-svf-bad`` wrote ``MBIST_RUN`` as
0x5 and the replay failed.

Views
-----

``check_lef.py`` read back 508 signal pins against 508 planned and 2 supply
pins with no failure, and failed on a copy with ``gw_order_valid`` and
``mt_print_valid`` swapped. The slow-corner model, read back in a wrapper
against the block's own budgets, gave the slacks in the following listing
(ps), against flat timing of the block with its extraction. The underated
figures are those to compare, since the model's arcs carry no derate::

    port             side     check  timing          flat     model difference
    gw_order_valid   gateway  setup  derated         83.5     110.8      +27.4
    gw_order_valid   gateway  setup  underated      130.1     126.7       -3.5
    gw_order_valid   gateway  hold   derated         57.9      80.9      +23.0
    gw_order_valid   gateway  hold   underated       90.2      96.2       +6.0
    mt_print_valid   matcher  setup  derated        297.2     317.3      +20.0
    mt_print_valid   matcher  setup  underated      338.9     332.8       -6.1
    mt_print_valid   matcher  hold   derated         93.4     119.6      +26.2
    mt_print_valid   matcher  hold   underated      127.1     134.7       +7.6
    gw_ack_valid     gateway  setup  derated        498.7     509.2      +10.4
    gw_ack_valid     gateway  setup  underated      504.8     514.8       +9.9
    gw_ack_valid     gateway  hold   derated        100.1     106.4       +6.3
    gw_ack_valid     gateway  hold   underated      105.7     112.4       +6.6
    mt_elect_valid   matcher  setup  derated        528.6     539.0      +10.5
    mt_elect_valid   matcher  setup  underated      536.1     546.1      +10.0
    mt_elect_valid   matcher  hold   derated        124.7     132.8       +8.1
    mt_elect_valid   matcher  hold   underated      131.7     140.2       +8.5
    check_liberty_model: every underated slack within 12 ps

The model reads 3.5 to 10 ps more slack than flat timing. At the outputs the
difference is about 10 ps, because the model's clock pin carries none of the
wire load of the block's clock net that the driver sees in flat timing. That
is more than the few picoseconds asked, and the README lists it as open.
