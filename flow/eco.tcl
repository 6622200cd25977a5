# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# Run from the project root in the ORFS environment of the ECO variant
# (vars.sh), with STE_ECO_INPUT naming the routed results folder and
# STE_ECO_PARASITICS the sign-off parasitics of that layout.

source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PLATFORM_TCL)
source $::env(FLOW_HOME)/scripts/read_liberty.tcl

set input      $::env(STE_ECO_INPUT)
set parasitics $::env(STE_ECO_PARASITICS)
set results    $::env(RESULTS_DIR)
set reports    $::env(REPORTS_DIR)
file mkdir $results $reports

set ::step_start [clock seconds]
set ::step_times {}
proc step_done {name} {
  lappend ::step_times $name [expr {[clock seconds] - $::step_start}]
  set ::step_start [clock seconds]
}

foreach path [list $input/6_final.odb $input/6_final.sdc $parasitics/SS.spef $parasitics/FF.spef] {
  if {![file exists $path]} {
    utl::error FLW 940 "ECO input $path is missing"
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
read_db $input/6_final.odb
set block [ord::get_db_block]

# Sign-off's parasitics come first, so that the port budgets in the SDC are
# measured from the extracted clock tree.
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef

set ::clock_tree_built 1
read_sdc $::env(STE_FLOW_SDC)
set_propagated_clock [all_clocks]

# New nets get the platform's estimate until they are extracted again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend slacks $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  return $slacks
}

set before [worst_slacks]
step_done "reading"
foreach {corner setup hold} $before {
  utl::info FLW 941 [format "Before ECO, %s corner: worst setup %.1f ps, worst hold %.1f ps" $corner $setup $hold]
}

# ----------------------------------------------------------------------------
# Snapshot of cells and connections
# ----------------------------------------------------------------------------
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

array set master_of {}
array set status_of {}
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set status_of([$inst getName]) [$inst getPlacementStatus]
}
array set pins_of {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_of([$net getName]) [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Slew, load and timing are repaired on sign-off's own parasitics and
# derates here, so the ECO needs smaller margins than the flow, which
# repairs on estimates. A repair on a routed layout costs a reroute of its
# nets, so the slew and load margins are 5%: with 10%, R16's ECO buffered a
# net of 101 pins whose worst slew sign-off read at 0.291 ns at the fast
# corner (limit 0.32 ns), and its route ended with 70 router markers.
set ::env(SLEW_MARGIN)        5
set ::env(CAP_MARGIN)         5
set ::env(SETUP_SLACK_MARGIN) $::env(STE_ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(STE_ECO_HOLD_MARGIN)
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

set inserted {}
set resized  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_of($name)]} {
    lappend inserted $inst
  } elseif {$master_of($name) ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed 0
foreach name [array names master_of] {
  if {[$block findInst $name] eq "NULL" && ![string match "FILLER*" $master_of($name)]
      && ![string match "DECAP*" $master_of($name)]} {
    incr removed
  }
}

# Nets whose pins changed: new nets, nets that gained or lost a pin, and
# every net on a new or resized cell, whose pins move in legalization.
array set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_of($name)] || $pins_of($name) ne [net_pins $net]} {
    set touched($name) $net
  }
}
foreach inst [concat $inserted $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set touched([$net getName]) $net
    }
  }
}
set changes [expr {[llength $inserted] + [llength $resized] + $removed}]
set after_repair [worst_slacks]
step_done "repair"

# ----------------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------------
set markers "not routed"
set rerouted 0
set attempts 0
if {$changes} {
  # Only new and resized cells may move.
  array set movable {}
  foreach inst [concat $inserted $resized] {
    set movable([$inst getName]) 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists movable([$inst getName])]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status_of($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus $status_of($name)
    }
  }
  check_placement -verbose
  step_done "placement"

  foreach name [array names touched] {
    set wire [$touched($name) getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
  step_done "global route"

  # The router can stop with DRT-1231 on a pin of a net that was not touched,
  # whose old wire blocks the pin's access points. The wires of the nets it
  # names in the log are then removed too, and the route runs again.
  set drc_report $reports/6_eco_route_drc.rpt
  set attempts 0
  while {1} {
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report \
                         -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    incr attempts
    set cleared 0
    foreach {_ pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
        incr rerouted
      }
    }
    if {$attempts > 3 || !$cleared} {
      utl::error FLW 943 "ECO detailed route failed after $attempts attempts: $message"
    }
    utl::warn FLW 944 "ECO detailed route stopped ($message), $cleared more nets cleared"
  }
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all {violation type} [read $file]]
    close $file
  }
  step_done "detailed route"
} else {
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $results/6_1_fill.odb
file copy -force $input/6_final.sdc $results/6_1_fill.sdc
step_done "fill and write"

# ----------------------------------------------------------------------------
# Slack after routing
# ----------------------------------------------------------------------------
# The rerouted layout is extracted with the flow's rules, as the final report
# does.
set after_route {}
if {$changes} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/6_eco.spef
  }
  set after_route [worst_slacks]
  step_done "extraction"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $reports/6_eco.rpt w]
puts $report "ECO on $input/6_final.odb with $parasitics/SS.spef and FF.spef"
puts $report "hold margin $::env(HOLD_SLACK_MARGIN) ps, setup margin $::env(SETUP_SLACK_MARGIN) ps, slew and load margin $::env(SLEW_MARGIN)%"
puts $report ""
puts $report [format "%-22s %6d" "changes" $changes]
puts $report [format "%-22s %6d" "inserted cells" [llength $inserted]]
puts $report [format "%-22s %6d" "resized cells" [llength $resized]]
puts $report [format "%-22s %6d" "removed cells" $removed]
puts $report [format "%-22s %6d" "nets with new pins" [array size touched]]
puts $report [format "%-22s %6d" "rerouted nets" $rerouted]
puts $report [format "%-22s %6s" "router markers" $markers]
puts $report [format "%-22s %6d" "route restarts" $attempts]
puts $report ""
puts $report [format "%-8s %-6s %12s %14s %12s" corner check "before (ps)" "repaired (ps)" "routed (ps)"]
foreach {corner setup hold} $before {_ repaired_setup repaired_hold} $after_repair {
  set routed_setup "-"
  set routed_hold  "-"
  if {[llength $after_route]} {
    set index [expr {[lsearch $after_route $corner] + 1}]
    set routed_setup [format %.1f [lindex $after_route $index]]
    set routed_hold  [format %.1f [lindex $after_route [expr {$index + 1}]]]
  }
  puts $report [format "%-8s %-6s %12.1f %14.1f %12s" $corner setup $setup $repaired_setup $routed_setup]
  puts $report [format "%-8s %-6s %12.1f %14.1f %12s" $corner hold $hold $repaired_hold $routed_hold]
}
puts $report ""
foreach {step seconds} $::step_times {
  puts $report [format "%-22s %6d s" $step $seconds]
}
if {[llength $inserted]} {
  puts $report ""
  puts $report "inserted cells by type"
  foreach inst $inserted {
    set master [[$inst getMaster] getName]
    if {![info exists by_master($master)]} {
      set by_master($master) 0
    }
    incr by_master($master)
  }
  foreach master [lsort [array names by_master]] {
    puts $report [format "  %-28s %6d" $master $by_master($master)]
  }
}
close $report
utl::info FLW 942 "ECO: $changes changes, $rerouted nets rerouted, router markers $markers"
