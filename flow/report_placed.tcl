# ============================================================================
# report_placed.tcl : supplies and slow-corner timing after placement
# ============================================================================

# supplies of the cells that placement added
global_connect
source $::env(STE_FLOW)/check_grid.tcl

# timing at the slow corner, ideal clocks
set slow   [sta::find_scene slow]
set report [open $::env(REPORTS_DIR)/3_ste_placed_timing.rpt w]
puts $report [format "slow corner worst setup slack %.1f ps" [expr {[sta::worst_slack_scene $slow max] * 1e12}]]
puts $report [format "slow corner setup TNS         %.1f ps" [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
close $report

report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
  >> $::env(REPORTS_DIR)/3_ste_placed_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  >> $::env(REPORTS_DIR)/3_ste_placed_timing.rpt
