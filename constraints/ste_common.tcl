# ============================================================================
# ste_common.tcl : drivers, loads, derates and port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set gateway_inputs  [get_ports {gw_order_valid gw_order_data[*] gw_ack_ready}]
set gateway_outputs [get_ports {gw_order_ready gw_ack_valid gw_ack_data[*]}]
set matcher_inputs  [get_ports {mt_print_valid mt_print_data[*] mt_elect_ready}]
set matcher_outputs [get_ports {mt_print_ready mt_elect_valid mt_elect_data[*] mt_halt}]
set apb_inputs      [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs     [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set tap_inputs      [get_ports {tap_tms tap_tdi}]
set tap_outputs     [get_ports {tap_tdo}]
set scan_inputs     [get_ports {scan_en scan_in[*]}]
set scan_outputs    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# west edge abuts the gateway and matcher, south edge goes to the chip
set_load 4  [concat $gateway_outputs $matcher_outputs]
set_load 10 [concat $apb_outputs $tap_outputs $scan_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakerams have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Gateway
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 603 $gateway_inputs
set_input_delay  {*}$core -min 0   $gateway_inputs
set_output_delay {*}$core -max 542 $gateway_outputs
set_output_delay {*}$core -min 0   $gateway_outputs

# ----------------------------------------------------------------------------
# Matcher
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 482 $matcher_inputs
set_input_delay  {*}$core -min 0   $matcher_inputs
set_output_delay {*}$core -max 482 $matcher_outputs
set_output_delay {*}$core -min 0   $matcher_outputs

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------
# apb_clock is pclk, or clk where the test mux feeds the APB tree from it.
set apb        [at_mean_arrival $apb_clock]
set apb_budget [expr {0.45 * [get_property [get_clocks $apb_clock] period]}]

set_input_delay  {*}$apb -max $apb_budget $apb_inputs
set_input_delay  {*}$apb -min 0           $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0           $apb_outputs

# ----------------------------------------------------------------------------
# TAP
# ----------------------------------------------------------------------------
set tap        [at_mean_arrival tck]
set tap_budget [expr {0.45 * [get_property [get_clocks tck] period]}]

set_input_delay  {*}$tap -max $tap_budget $tap_inputs
set_input_delay  {*}$tap -min 0           $tap_inputs
set_output_delay {*}$tap -max $tap_budget $tap_outputs
set_output_delay {*}$tap -min 0           $tap_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_budget [expr {0.45 * [get_property [get_clocks clk] period]}]

set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0            $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0            $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The reset pins are asynchronous, so each is bounded instead of budgeted and
# has no hold check. rst_n and presetn enter two-stage synchronizers. trst_n
# clears the TAP, and IEEE 1149.1 holds TMS high while it rises, so the TAP
# stays in Test-Logic-Reset whichever tck edge sees the release.
set_max_delay 1205 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
