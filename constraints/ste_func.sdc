# ============================================================================
# ste_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1205  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck  -period 40000 [get_ports tck]

set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# SCAN_MODE is cleared. Its TAP flop drives test_mode through an inverter,
# so the flop's QN is held at 1.
set_case_analysis 1 [get_pins {u_tap.test_mode$*/QN}]

# The pclk mux selects pclk.
set_case_analysis 0 [get_pins {u_pclk_mux.u_mux/B2}]

# The mux's clk arc is cut as well, because check_setup traces clocks
# past case analysis and would put both clocks on the APB registers.
set_disable_timing -from B1 -to Y [get_cells u_pclk_mux.u_mux]

# Scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# MBIST is idle, so the collars pass the functional ports. The busy flop
# drives mbist_active through an inverter, so its QN is held at 1.
set_case_analysis 1 [get_pins {u_mbist.busy$*/QN}]

set apb_clock pclk
source constraints/ste_common.tcl

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Register access crosses between clk and pclk by request and acknowledge
# through synchronizers, with address, data and read data held. One core
# period bounds the spread between a held bus and its qualifier.
set_max_delay 1205 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1205 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The MBIST request and background select cross from tck through a
# synchronizer, and done and status return to the TAP, held while it reads
# them. One core period bounds each.
set_max_delay 1205 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1205 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
