# ============================================================================
# check_liberty_model.tcl : timing model read back against flat timing
# ============================================================================

proc fail {message} {
  puts stderr "check_liberty_model: ERROR $message"
  exit 2
}

foreach name {STE_PART STE_CORNER STE_NETLIST STE_SIGNOFF STE_WORK STE_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set part      $::env(STE_PART)
set corner    $::env(STE_CORNER)
set work      $::env(STE_WORK)
set tolerance $::env(STE_TOLERANCE)
set root      [file normalize [file dirname [info script]]/..]
set flat_file $work/flat_$corner.tcl

if {$part ni {flat model}} { fail "STE_PART is $part, not flat or model" }
if {![file readable $::env(STE_NETLIST)]} { fail "missing input $::env(STE_NETLIST)" }
file mkdir $work

# port, direction, side of the block
set ports {
  gw_order_valid input  gateway
  mt_print_valid input  matcher
  gw_ack_valid   output gateway
  mt_elect_valid output matcher
}

# The wrapper needs only a buffer, a register and the SRAMs, which the
# budgets name.
source $root/flow/views_libs.tcl
if {$part eq "flat"} {
  read_corner_libs $corner $::env(STE_SIGNOFF)
} else {
  read_corner_libs $corner $::env(STE_SIGNOFF) {*INVBUF_LVT* *SEQ_LVT* *fakeram*}
}

# Worst slack through one port, or "-" where no path is found.
proc port_slack {port direction side} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $through [get_ports $port] -path_delay $side -group_path_count 1]
  if {![llength $ends]} { return - }
  set worst [get_property [lindex $ends 0] slack]
  foreach end [lrange $ends 1 end] { set worst [expr {min($worst, [get_property $end slack])}] }
  return $worst
}

proc port_slacks {} {
  set slacks {}
  foreach {port direction label} $::ports {
    foreach side {max min} { dict set slacks $port $side [port_slack $port $direction $side] }
  }
  return $slacks
}

proc source_in_root {file} {
  set here [pwd]
  cd $::root
  set failed [catch {uplevel #0 [list source $file]} message]
  cd $here
  if {$failed} { fail "reading $file: $message" }
}

proc reference_pin {} {
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} { fail "expected one reference pin of clk, found [llength $chosen]" }
  return $::clock_arrival::chosen([lindex $chosen 0])
}

# write_timing_model writes underated arcs, and a check arc takes no cell
# derate at the top. Each part is therefore timed twice: with the block's
# derates, and with none.
set states {derated underated}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
if {$part eq "flat"} {
  if {![file readable $::env(STE_SPEF)]} { fail "missing input $::env(STE_SPEF)" }
  read_verilog $::env(STE_NETLIST)
  link_design ste
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(STE_SPEF)] 1]
  read_spef $::env(STE_SPEF)

  set ::clock_tree_built 1
  source_in_root constraints/ste_func.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }

  # The SDC's arrival queries freeze each net's reduced model, so the port
  # loads only reach the timer once the SPEF is read again.
  read_spef $::env(STE_SPEF)

  set reference [reference_pin]
  set result [dict create spef $::env(STE_SPEF) reference [get_full_name $reference] mean [mean_clock_arrival clk]]
  foreach state $states {
    if {$state eq "underated"} { unset_timing_derate }
    foreach side {max min} {
      dict set result $state arrival $side [get_property $reference arrival_${side}_rise]
    }
    dict set result $state slack [port_slacks]
  }
  set handle [open $flat_file w]
  puts $handle [list set flat $result]
  close $handle
  puts "check_liberty_model: flat slacks written to $flat_file"
  exit 0
}

# ----------------------------------------------------------------------------
# Model in a top wrapper
# ----------------------------------------------------------------------------
foreach file [list $::env(STE_MODEL) $flat_file] {
  if {![file readable $file]} { fail "missing input $file" }
}
source $flat_file
read_liberty $::env(STE_MODEL)

# The wrapper takes the block's own port list from the netlist, whose one
# module is ste. u_neighbour stands for a register of the block that sets
# the budgets' reference.
set handle [open $::env(STE_NETLIST)]
set text [read $handle 200000]
close $handle
if {![regexp {module\s+ste\s*\(([^;]*)\);} $text -> names]} {
  fail "no module ste header in $::env(STE_NETLIST)"
}
set names [split [string map {" " "" "\n" "" "\t" ""} $names] ","]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $text]
if {[llength $declarations] != [llength $names]} {
  fail "[llength $names] ports but [llength $declarations] declarations in $::env(STE_NETLIST)"
}

set wrapper $work/ste_top.v
set handle [open $wrapper w]
puts $handle "module ste_top ([join $names ", "]);"
foreach line $declarations { puts $handle [string trim $line] }
puts $handle "wire neighbour_clk, neighbour_d;"
puts $handle "ste u_ste ([join [lmap name $names {format ".%s(%s)" $name $name}] ", "]);"
puts $handle "BUFx2_ASAP7_75t_L u_latency (.A(clk), .Y(neighbour_clk));"
puts $handle "DFFHQNx1_ASAP7_75t_L u_neighbour (.CLK(neighbour_clk), .D(neighbour_d), .QN(neighbour_d));"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design ste_top
if {[get_lib_cells -quiet -of_objects [get_cells u_ste]] eq ""} { fail "u_ste is not bound to a Liberty cell" }

# Clocks of the functional mode and the block's port budgets. The mode's
# other lines name cells inside the block.
set handle [open $root/constraints/ste_func.sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(create_clock|set_clock_uncertainty)\s} $line]} { eval $line }
}
close $handle
set_propagated_clock [all_clocks]

set ::clock_tree_built 1
set apb_clock pclk
source_in_root constraints/ste_common.tcl
if {[get_full_name [reference_pin]] ne "u_neighbour/CLK"} {
  fail "the core budgets count from [get_full_name [reference_pin]], not u_neighbour/CLK"
}

# The buffer makes up what the clock port's driver leaves of the block's
# reference arrival. That arrival is derated already.
proc match_reference {state} {
  set input [get_pins u_latency/A]
  foreach side {max min} {
    set_assigned_delay -cell -$side -from $input -to [get_pins u_latency/Y] \
      [expr {[dict get $::flat $state arrival $side] - [get_property $input arrival_${side}_rise]}]
  }
}

set model {}
foreach state $states {
  if {$state eq "derated"} {
    set_timing_derate -early 1.0 -cell_delay [get_cells u_latency]
    set_timing_derate -late  1.0 -cell_delay [get_cells u_latency]
  } else {
    unset_timing_derate
  }
  match_reference $state
  foreach side {max min} {
    set arrival [get_property [get_pins u_neighbour/CLK] arrival_${side}_rise]
    if {abs($arrival - [dict get $flat $state arrival $side]) > 0.1} {
      fail "u_neighbour/CLK arrives at $arrival ps ($side, $state), not at the block's reference"
    }
  }
  dict set model $state [port_slacks]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set report [open $work/model_$corner.txt w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "model $::env(STE_MODEL)"
line "flat  $::env(STE_NETLIST) with [dict get $flat spef], corner $corner, mode func"
line [format "budgets from %s, mean clk arrival %.1f ps" [dict get $flat reference] [dict get $flat mean]]
line [format "underated slacks must agree within %.1f ps, derated ones are shown only" $tolerance]
line ""
line [format "%-16s %-8s %-6s %-10s %9s %9s %10s" port side check timing flat model difference]
set failures 0
foreach {port direction label} $ports {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach state $states {
      set flat_slack  [dict get $flat $state slack $port $side]
      set model_slack [dict get $model $state $port $side]
      if {$flat_slack eq "-" || $model_slack eq "-"} {
        line [format "%-16s %-8s %-6s %-10s %9s %9s %10s  FAIL no path" $port $label $check $state \
                $flat_slack $model_slack -]
        incr failures
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      set verdict ""
      if {$state eq "underated" && abs($difference) > $tolerance} {
        set verdict "  FAIL"
        incr failures
      }
      line [format "%-16s %-8s %-6s %-10s %9.1f %9.1f %+10.1f%s" $port $label $check $state \
              $flat_slack $model_slack $difference $verdict]
    }
  }
}
close $report
if {$failures} {
  puts "check_liberty_model: $failures underated slacks differ by more than $tolerance ps"
  exit 1
}
puts "check_liberty_model: every underated slack within $tolerance ps"
