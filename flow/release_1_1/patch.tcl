# ============================================================================
# patch.tcl : metal-only functional ECO of release 1.1 on spare cells
# ============================================================================

# Run from the project root in the ORFS environment of the patch variant
# (vars.sh). STE_PATCH_INPUT names the results folder of release 1.0's final
# database and STE_PATCH_CONES the list of registers whose next state the
# new RTL changes (flow/patch_cones.ys).

source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PLATFORM_TCL)
source $::env(FLOW_HOME)/scripts/read_liberty.tcl

set input   $::env(STE_PATCH_INPUT)
set changed $::env(STE_PATCH_CONES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

foreach path [list $input/6_final.odb $input/6_final.sdc $input/6_final.spef $changed] {
  if {![file exists $path]} {
    utl::error FLW 960 "Patch input $path is missing"
  }
}

set ::step_start [clock seconds]
set ::step_times {}
proc step_done {name} {
  lappend ::step_times $name [expr {[clock seconds] - $::step_start}]
  set ::step_start [clock seconds]
}

# ----------------------------------------------------------------------------
# Release 1.0 database and its slack
# ----------------------------------------------------------------------------
read_db $input/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
  read_spef -corner $corner $input/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(STE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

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

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------
# Release 1.1 lets a clear act only on a halted block: every register that
# read halt_clear now reads halt_clear & halted. Both registers keep only an
# inverted output here, so the new signal is made as a NOR of the two QN
# nets and its inverse as an inverter after it.
set clear_register  u_apb.halt_clear
set halted_register u_engine.u_cascade.halted

proc register_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${name}\$*" [$inst getName]] || [$inst getName] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 961 "Register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list $pin [$iterm getNet]]
    }
  }
  utl::error FLW 962 "Register [$inst getName] has no connected output"
}

lassign [output_net [register_inst $clear_register]]  clear_pin  clear_net
lassign [output_net [register_inst $halted_register]] halted_pin halted_net
if {$clear_pin ne "QN" || $halted_pin ne "QN"} {
  utl::error FLW 963 "The patch expects inverted outputs, found $clear_pin and $halted_pin"
}

proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

proc register_name {inst} {
  regsub {\$_.*$} [$inst getName] "" name
  return $name
}

# Registers that the net reaches through logic, and the pins by which it
# reaches scan inputs only. A register reached through its D pin reads the
# net; SI and SE pins belong to the scan chains.
proc reached_registers {net} {
  set registers {}
  set scan_pins {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[sequential $inst]} {
        if {$pin in {SI SE}} {
          lappend scan_pins "[$inst getName]/$pin"
        } else {
          lappend registers [register_name $inst]
        }
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [list [lsort -unique $registers] $scan_pins]
}

# The cone comparison names registers of the changed module; the netlist
# names them by their full path, with the bit in brackets.
set file [open $changed]
set expected {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^register\s+(\S+)\s+(\S+)$} $line _ module bit]} {
    if {$module ne "ste_cascade"} {
      utl::error FLW 973 "The patch covers ste_cascade only, and $changed names $module"
    }
    lappend expected $bit
  } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
    utl::error FLW 964 "Unparsed line in $changed: $line"
  }
}
close $file
if {![llength $expected]} {
  utl::error FLW 965 "$changed lists no changed register"
}
set expected [lsort -unique [lmap bit $expected {string cat u_engine.u_cascade. $bit}]]

lassign [reached_registers $clear_net] reached scan_pins
set reached_names [lsort -unique [lmap name $reached {string map {"\\" ""} $name}]]
if {$reached_names ne $expected} {
  utl::error FLW 966 "Registers read through $clear_register ($reached_names) differ from the changed cones ($expected)"
}
utl::info FLW 967 "[llength $expected] changed registers, all read through $clear_register"

# ----------------------------------------------------------------------------
# Spare group
# ----------------------------------------------------------------------------
# The group nearest the middle of the pins to be joined is taken, among the
# groups whose NOR2 and inverter are unused (inputs on the group's tie net,
# output open).
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare flip-flop keeps its clock pin on a clock leaf.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
        && ($net eq "NULL" || ![string match "spare_*_low" [$net getName]])} {
      return 0
    }
  }
  return 1
}

set moved_pins {}
foreach iterm [$clear_net getITerms] {
  if {[$iterm isInputSignal] && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $scan_pins} {
    lappend moved_pins $iterm
  }
}
set points [lmap iterm $moved_pins {pin_centre $iterm}]
foreach net [list $clear_net $halted_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [pin_centre $iterm]
    }
  }
}
set sum_x 0
set sum_y 0
foreach point $points {
  lassign $point x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $points]}]
set centre_y [expr {$sum_y / [llength $points]}]

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_nor[01]$} [$inst getName] _ group]} {
    dict lappend groups $group $inst
  }
}
set best ""
foreach group [dict keys $groups] {
  set nor ""
  foreach inst [lsort [dict get $groups $group]] {
    if {$nor eq "" && [spare_free $inst]} {
      set nor $inst
    }
  }
  set inv ""
  foreach role {inv0 inv1} {
    set inst [$block findInst spare_${group}_$role]
    if {$inv eq "" && $inst ne "NULL" && [spare_free $inst]} {
      set inv $inst
    }
  }
  if {$nor eq "" || $inv eq ""} {
    continue
  }
  lassign [pin_centre [$nor findITerm Y]] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $group $nor $inv]
  }
}
if {$best eq ""} {
  utl::error FLW 968 "No spare group has a free NOR2 and inverter"
}
lassign $best distance group nor inv
utl::info FLW 969 [format "Spare group %s, %.1f um from the middle of the joined pins" $group [expr {double($distance) / $dbu}]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Global routing is recorded first, so that only the touched nets are
# routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set joined_net  [odb::dbNet_create $block eco_halt_clear_halted]
set clear_n_net [odb::dbNet_create $block eco_halt_clear_halted_n]

# The spares and their tie nets are kept from repair by dont_touch, which is
# lifted for the change and set again after it.
set tie_net [[$nor findITerm A] getNet]
set kept {}
foreach object [list $nor $inv $tie_net $clear_net $halted_net] {
  if {[$object isDoNotTouch]} {
    lappend kept $object
    $object setDoNotTouch 0
  }
}
foreach {inst pin net} [list $nor A $clear_net $nor B $halted_net $nor Y $joined_net \
                             $inv A $joined_net $inv Y $clear_n_net] {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
foreach iterm $moved_pins {
  $iterm disconnect
  $iterm connect $clear_n_net
}
foreach object $kept {
  $object setDoNotTouch 1
}

set touched [list $clear_net $halted_net $tie_net $joined_net $clear_n_net]
set rerouted 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
step_done "connection"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $reports/6_patch_congestion.rpt
step_done "global route"

# The router can stop with DRT-1231 on a pin of a net that was not touched,
# whose old wire blocks the pin's access points. The wires of the nets it
# names in the log are then removed too, and the route runs again.
set drc_report $reports/6_patch_route_drc.rpt
set attempts 0
set cleared_nets {}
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
      lappend cleared_nets [[$iterm getNet] getName]
      incr cleared
      incr rerouted
    }
  }
  if {$attempts > 3 || !$cleared} {
    utl::error FLW 970 "Patch detailed route failed after $attempts attempts: $message"
  }
  utl::warn FLW 971 "Patch detailed route stopped ($message), $cleared more nets cleared"
}
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all {violation type} [read $file]]
  close $file
}
step_done "detailed route"

# No cell moved, so the filler cells stay as release 1.0 placed them.
check_placement
global_connect
write_db $results/6_1_fill.odb
file copy -force $input/6_final.sdc $results/6_1_fill.sdc
step_done "write"

# ----------------------------------------------------------------------------
# Slack after routing
# ----------------------------------------------------------------------------
# The patched layout is extracted with the same rules as release 1.0's final
# report, so that the two slacks compare.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_patch.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_patch.spef
}
set after [worst_slacks]

set through {}
foreach corner {slow fast} {
  foreach check {max min} {
    set path [lindex [find_timing_paths -through [get_pins [$inv getName]/Y] \
                        -path_delay $check -scenes $corner] 0]
    if {$path eq ""} {
      utl::error FLW 974 "No $check path through [$inv getName]/Y at the $corner corner"
    }
    lappend through $corner $check [get_property $path slack]
  }
}
step_done "extraction"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc group_left {block group} {
  set left {}
  foreach inst [$block getInsts] {
    if {[regexp "^spare_${group}_(inv|nand|nor|buf|ao|dff)\\d+\$" [$inst getName]] && [spare_free $inst]} {
      lappend left [[$inst getMaster] getName]
    }
  }
  return $left
}

set report [open $reports/6_patch.rpt w]
puts $report "Patch of release 1.1 on $input/6_final.odb"
puts $report "change: registers that read $clear_register read $clear_register & $halted_register"
puts $report ""
puts $report "changed registers (cone comparison and netlist trace agree): [llength $expected]"
foreach name $expected {
  puts $report "  $name"
}
puts $report "scan pins left on the old net: [join $scan_pins {, }]"
puts $report ""
puts $report "spare cells used"
puts $report [format "  %-18s %-22s %s" cell master function]
puts $report [format "  %-18s %-22s %s" [$nor getName] [[$nor getMaster] getName] "[$joined_net getName] = !([$clear_net getName] | [$halted_net getName])"]
puts $report [format "  %-18s %-22s %s" [$inv getName] [[$inv getMaster] getName] "[$clear_n_net getName] = ![$joined_net getName]"]
puts $report ""
puts $report "nets touched"
foreach net $touched {
  puts $report [format "  %-28s %3d pins" [$net getName] [llength [$net getITerms]]]
}
puts $report "pins moved from [$clear_net getName] to [$clear_n_net getName]: [llength $moved_pins]"
foreach iterm $moved_pins {
  puts $report "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts $report [format "%-22s %6d" "rerouted nets" $rerouted]
puts $report [format "%-22s %6s" "router markers" $markers]
puts $report [format "%-22s %6d" "route restarts" $attempts]
if {[llength $cleared_nets]} {
  puts $report "nets cleared for pin access: [join $cleared_nets {, }]"
}
puts $report ""
puts $report "spare cells left in each group"
foreach group [lsort -integer [dict keys $groups]] {
  set left [group_left $block $group]
  puts $report [format "  spare_%-4s %2d  %s" $group [llength $left] [join [lsort $left] " "]]
}
puts $report ""
puts $report [format "%-8s %-6s %12s %12s" corner check "before (ps)" "after (ps)"]
foreach {corner setup hold} $before {_ after_setup after_hold} $after {
  puts $report [format "%-8s %-6s %12.1f %12.1f" $corner setup $setup $after_setup]
  puts $report [format "%-8s %-6s %12.1f %12.1f" $corner hold $hold $after_hold]
}
puts $report ""
puts $report "worst slack through [$inv getName]/Y after the patch"
foreach {corner check slack} $through {
  puts $report [format "  %-8s %-4s %10.1f ps" $corner $check $slack]
}
puts $report ""
foreach {step seconds} $::step_times {
  puts $report [format "%-22s %6d s" $step $seconds]
}
close $report
utl::info FLW 972 "Patch: [llength $moved_pins] pins moved, $rerouted nets rerouted, router markers $markers"
