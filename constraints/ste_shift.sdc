# ============================================================================
# ste_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# No pclk is defined, because the test mux feeds the APB tree from clk.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# SCAN_MODE is set. Its TAP flop drives test_mode through an inverter, so the
# flop's QN is held at 0.
set_case_analysis 0 [get_pins {u_tap.test_mode$*/QN}]

# The pclk mux selects clk.
set_case_analysis 1 [get_pins {u_pclk_mux.u_mux/B2}]

# Scan shift is on.
set_case_analysis 1 [get_ports scan_en]

set apb_clock clk
source constraints/ste_common.tcl

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The MBIST request and background select cross from tck through a
# synchronizer, and done and status return to the TAP, held while it reads
# them. One core period bounds each.
set_max_delay 1205 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1205 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
