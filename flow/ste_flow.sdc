# ============================================================================
# ste_flow.sdc : implementation constraints covering all four modes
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
# Scan enable, test mode and MBIST are left free, so that the flow repairs
# shift, capture and MBIST paths too. Each mode's own file holds them at
# sign-off. Both clocks then pass the pclk mux, and the APB pins are timed
# against clk at the capture budget, which is tighter than the functional one.
set apb_clock clk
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
