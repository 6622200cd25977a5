# ============================================================================
# check_grid.tcl : stop the flow on a supply grid with open parts
# ============================================================================

# Run once the grid is built, on the macros, taps and every placed cell.
source $::env(STE_FLOW)/layer_rc.tcl

set grid_failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CHECK FAILED: $net grid: $message"
    incr grid_failures
  }
}
if {$grid_failures} {
  utl::error FLW 950 "The supply grid has open parts on $grid_failures nets"
}
utl::info FLW 951 "VDD and VSS grids reach every placed instance"
