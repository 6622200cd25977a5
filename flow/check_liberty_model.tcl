# ============================================================================
# check_liberty_model.tcl : timing model read back against flat timing
# ============================================================================

proc fail {message} {
  puts stderr "check_liberty_model: ERROR $message"
  exit 2
}

foreach name {STE_PART STE_CORNER STE_NETLIST STE_SIGNOFF STE_WORK STE_OPTIMISM STE_PESSIMISM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set part       $::env(STE_PART)
set corner     $::env(STE_CORNER)
set work       $::env(STE_WORK)
set optimism   $::env(STE_OPTIMISM)
set pessimism  $::env(STE_PESSIMISM)
set root       [file normalize [file dirname [info script]]/..]
set flat_file  $work/flat_$corner.tcl

if {$part ni {flat model}} { fail "STE_PART is $part, not flat or model" }
if {$corner ni {SS TT FF}} { fail "STE_CORNER is $corner, not SS, TT or FF" }
foreach limit {optimism pessimism} {
  if {![string is double -strict [set $limit]] || [set $limit] < 0} { fail "STE_[string toupper $limit] is not a limit in ps" }
}
if {![file readable $::env(STE_NETLIST)]} { fail "missing input $::env(STE_NETLIST)" }
file mkdir $work

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# The groups are the port lists of the common constraints. Every other port
# of the block must be named here, with the reason it is not compared.
set groups {
  "gateway inputs"  gateway_inputs
  "gateway outputs" gateway_outputs
  "matcher inputs"  matcher_inputs
  "matcher outputs" matcher_outputs
  "APB inputs"      apb_inputs
  "APB outputs"     apb_outputs
  "TAP inputs"      tap_inputs
  "TAP outputs"     tap_outputs
  "scan inputs"     scan_inputs
  "scan outputs"    scan_outputs
}
set clocks {clk pclk tck}

# scan_en is held low by case analysis in the functional mode. The resets
# are released through synchronizers and bounded with -ignore_clock_latency,
# as are the clock crossings. A model holds the clock tree inside its arcs
# and cannot honour such a bound, so those paths are cut in both parts and
# the resets are not compared.
set held {scan_en rst_n presetn trst_n}
set neighbour_ports {}

set checks {setup hold}
set sides  {setup max hold min}

# The chip times the block's instance with its own derates, which reach the
# model's delay arcs and never its check arcs. Each part is timed with the
# func mode's derates, as the chip uses the model, and again without them.
# Derated slacks are held to both limits. Underated slacks are held to the
# optimism limit alone, because the check arcs carry the block's derates and
# read pessimistic without them.
set states {derated underated}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The wrapper needs only a buffer, a register and the SRAMs, which the
# budgets name.
source $root/flow/views_libs.tcl
if {$part eq "flat"} {
  read_corner_libs $corner $::env(STE_SIGNOFF)
} else {
  read_corner_libs $corner $::env(STE_SIGNOFF) {*INVBUF_LVT* *SEQ_LVT* *fakeram*}
}

proc source_in_root {file} {
  set here [pwd]
  cd $::root
  set failed [catch {uplevel #0 [list source $file]} message]
  cd $here
  if {$failed} { fail "reading $file: $message" }
}

proc reference_pin {clock} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} { fail "expected one reference pin of $clock, found [llength $chosen]" }
  return $::clock_arrival::chosen([lindex $chosen 0])
}

# OpenSTA looks up the source line of each exception and fails inside sta's
# own script reader, so the cuts are read from a file of their own.
proc cut_unbounded {} {
  set file $::work/cuts_$::part.tcl
  set handle [open $file w]
  puts $handle "set_false_path -from \[get_ports {rst_n presetn trst_n}\]"
  foreach from $::clocks {
    foreach to $::clocks {
      if {$from ne $to} { puts $handle "set_false_path -from \[get_clocks $from\] -to \[get_clocks $to\]" }
    }
  }
  close $handle
  if {[catch {uplevel #0 [list source $file]} message]} { fail "reading $file: $message" }
}

# Ports of each group by name, after the common constraints are read.
proc group_ports {} {
  set found {}
  set named [concat $::clocks $::held $::neighbour_ports]
  foreach {label variable} $::groups {
    if {![info exists ::$variable]} { fail "the constraints define no $variable" }
    set names {}
    foreach port [set ::$variable] {
      set name [get_full_name $port]
      if {$name ni $::held} { lappend names $name }
    }
    set names [lsort $names]
    if {![llength $names]} { fail "no port is left in the $label" }
    dict set found $label $names
    set named [concat $named $names]
  }
  set all [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
  foreach name $all {
    if {[llength [lsearch -exact -all $named $name]] != 1} {
      fail "port $name is in [llength [lsearch -exact -all $named $name]] groups, not in one"
    }
  }
  if {[llength $named] != [llength $all]} { fail "the groups name [llength $named] ports, the block has [llength $all]" }
  return $found
}

# Worst slack at each port, or "-" where no path passes it. A port that
# drives or takes no pin at all has no path, but its vertex still reports
# a slack against the port's own delay.
proc port_slacks {ports} {
  set slacks {}
  dict for {label names} $ports {
    foreach name $names {
      set connected [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
      foreach {check side} $::sides {
        set slack [get_property [get_ports $name] slack_$side]
        if {!$connected || $slack in {INF -INF}} {
          set slack -
        } elseif {![string is double -strict $slack] || abs($slack) > 1e6} {
          fail "unparsed $check slack '$slack' at $name"
        }
        dict set slacks $name $check $slack
      }
    }
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
proc time_flat {} {
  global clocks flat_file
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

  cut_unbounded
  set ports [group_ports]
  set result [dict create spef $::env(STE_SPEF) ports $ports]
  foreach state {derated underated} {
    if {$state eq "underated"} { unset_timing_derate }
    foreach clock $clocks {
      set reference [reference_pin $clock]
      dict set result $state reference $clock pin [get_full_name $reference]
      foreach side {max min} {
        dict set result $state reference $clock $side [get_property $reference arrival_${side}_rise]
      }
    }
    dict set result $state slack [port_slacks $ports]
  }
  set handle [open $flat_file w]
  puts $handle [list set flat $result]
  close $handle
  puts "check_liberty_model: flat slacks of [dict size [dict get $result underated slack]] ports written to $flat_file"
}

if {$part eq "flat"} {
  time_flat
  exit 0
}

# ----------------------------------------------------------------------------
# Model in a top wrapper
# ----------------------------------------------------------------------------
foreach file [list $::env(STE_MODEL) $flat_file] {
  if {![file readable $file]} { fail "missing input $file" }
}
source $flat_file
foreach key {spef ports underated derated} {
  if {![dict exists $flat $key]} { fail "$flat_file has no $key section" }
}
foreach state $states {
  foreach clock $clocks {
    foreach side {max min} {
      if {![dict exists $flat $state reference $clock $side]} { fail "$flat_file has no $state $side reference of $clock" }
    }
  }
  foreach name [concat {*}[dict values [dict get $flat ports]]] {
    foreach check $checks {
      if {![dict exists $flat $state slack $name $check]} { fail "$flat_file has no $state $check slack at $name" }
    }
  }
}
read_liberty $::env(STE_MODEL)

# The wrapper takes the block's own port list from the netlist, whose one
# module is ste. Each clock also has a port of its own for a neighbour, a
# register of the block that sets the budgets' reference, so that the
# model's clock pin carries its own capacitance alone.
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
foreach line $declarations {
  if {![regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;$} $line -> direction range name]} {
    fail "unparsed port declaration in $::env(STE_NETLIST): $line"
  }
  if {$name ni $names} { fail "$name is declared but not in the header of ste" }
}

set wrapper $work/ste_top.v
set handle [open $wrapper w]
set neighbour_ports [lmap clock $clocks {string cat $clock _neighbour}]
puts $handle "module ste_top ([join [concat $names $neighbour_ports] ", "]);"
foreach line $declarations { puts $handle [string trim $line] }
foreach clock $clocks {
  puts $handle "input ${clock}_neighbour;"
  puts $handle "wire ${clock}_neighbour_clk, ${clock}_neighbour_d;"
  puts $handle "BUFx2_ASAP7_75t_L u_latency_$clock (.A(${clock}_neighbour), .Y(${clock}_neighbour_clk));"
  puts $handle "DFFHQNx1_ASAP7_75t_L u_neighbour_$clock (.CLK(${clock}_neighbour_clk), .D(${clock}_neighbour_d),\
                .QN(${clock}_neighbour_d));"
}
puts $handle "ste u_ste ([join [lmap name $names {format ".%s(%s)" $name $name}] ", "]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design ste_top
if {[get_lib_cells -quiet -of_objects [get_cells u_ste]] eq ""} { fail "u_ste is not bound to a Liberty cell" }

# Clocks and uncertainty of the functional mode. The mode's other lines
# name cells inside the block or bound the crossings, which are cut. Each
# clock is defined on its own port and its neighbour's.
set handle [open $root/constraints/ste_func.sdc]
set defined {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*create_clock\s.*\[get_ports (\w+)\]\s*$} $line -> port]} {
    if {$port ni $clocks} { fail "clock port $port is not one of $clocks" }
    regsub {\[get_ports \w+\]} $line "\[get_ports {$port ${port}_neighbour}\]" line
    lappend defined $port
  } elseif {![regexp {^\s*set_clock_uncertainty\s} $line]} {
    continue
  }
  eval $line
}
close $handle
if {[lsort $defined] ne [lsort $clocks]} { fail "the func mode defines clocks on [lsort $defined], not on $clocks" }
set_propagated_clock [all_clocks]

set ::clock_tree_built 1
set apb_clock pclk
source_in_root constraints/ste_common.tcl
foreach clock $clocks {
  if {[get_full_name [reference_pin $clock]] ne "u_neighbour_$clock/CLK"} {
    fail "the $clock budgets count from [get_full_name [reference_pin $clock]], not u_neighbour_$clock/CLK"
  }
}
cut_unbounded
set ports [group_ports]
if {$ports ne [dict get $flat ports]} { fail "the wrapper's port groups differ from the block's" }

# Each buffer makes up what its port's driver leaves of the block's
# reference arrival. That arrival is derated already.
proc match_reference {state} {
  foreach clock $::clocks {
    set input [get_pins u_latency_$clock/A]
    foreach side {max min} {
      set_assigned_delay -cell -$side -from $input -to [get_pins u_latency_$clock/Y] \
        [expr {[dict get $::flat $state reference $clock $side] - [get_property $input arrival_${side}_rise]}]
    }
  }
  foreach clock $::clocks {
    foreach side {max min} {
      set arrival [get_property [get_pins u_neighbour_$clock/CLK] arrival_${side}_rise]
      if {abs($arrival - [dict get $::flat $state reference $clock $side]) > 0.1} {
        fail "u_neighbour_$clock/CLK arrives at $arrival ps ($side, $state), not at the block's reference"
      }
    }
  }
}

set model {}
foreach state {derated underated} {
  if {$state eq "derated"} {
    foreach clock $clocks {
      set_timing_derate -early 1.0 -cell_delay [get_cells u_latency_$clock]
      set_timing_derate -late  1.0 -cell_delay [get_cells u_latency_$clock]
    }
  } else {
    unset_timing_derate
  }
  match_reference $state
  dict set model $state [port_slacks $ports]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set detail [open $work/model_$corner.txt w]
puts $detail [format "%-18s %-16s %-6s %-10s %9s %9s %10s" port group check timing flat model difference]

set failures 0
set summary {}
foreach {label variable} $groups {
  set names [dict get $ports $label]
  foreach check $checks {
    foreach state $states {
      set pessimism_judged [expr {$state eq "derated"}]
      set untimed 0
      set compared 0
      set high {}
      set low {}
      set broken {}
      foreach name $names {
        set flat_slack  [dict get $flat $state slack $name $check]
        set model_slack [dict get $model $state $name $check]
        if {$flat_slack eq "-" && $model_slack eq "-"} {
          incr untimed
          continue
        }
        if {$flat_slack eq "-" || $model_slack eq "-"} {
          lappend broken $name
          puts $detail [format "%-18s %-16s %-6s %-10s %9s %9s %10s" $name $label $check $state \
                          $flat_slack $model_slack -]
          continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        puts $detail [format "%-18s %-16s %-6s %-10s %9.1f %9.1f %+10.1f" $name $label $check $state \
                        $flat_slack $model_slack $difference]
        if {![llength $high] || $difference > [lindex $high 0]} {
          set high [list $difference $name $flat_slack $model_slack]
        }
        if {![llength $low] || $difference < [lindex $low 0]} {
          set low [list $difference $name]
        }
      }
      dict set summary $label $check $state \
        [dict create pessimism_judged $pessimism_judged untimed $untimed compared $compared high $high low $low broken $broken]
    }
  }
}
close $detail

proc line {text} {
  puts $text
  puts $::report $text
}

set report [open $work/summary_$corner.txt w]
line "model   $::env(STE_MODEL)"
line "flat    $::env(STE_NETLIST) with [dict get $flat spef], $corner corner, func mode"
line [format "limits  model slack at most %.1f ps above flat timing, derated and underated, and %.1f ps below it, derated" \
        $optimism $pessimism]
line "detail  $work/model_$corner.txt"
foreach {label variable} $groups {
  set names [dict get $ports $label]
  line ""
  line [format "%s (%d ports)" $label [llength $names]]
  line [format "  %-6s %-10s %-18s %9s %9s %10s  %-18s %10s  %s" \
          check timing "optimistic at" flat model difference "pessimistic at" difference verdict]
  foreach check $checks {
    foreach state $states {
      set entry [dict get $summary $label $check $state]
      set pessimism_judged [dict get $entry pessimism_judged]
      set verdict pass
      if {[llength [dict get $entry broken]]} {
        set verdict "FAIL timed on one side only: [join [lrange [dict get $entry broken] 0 3] {, }]"
        incr failures
      } elseif {[dict get $entry compared] == 0} {
        set verdict "FAIL no port timed"
        incr failures
      } elseif {[lindex [dict get $entry high] 0] > $optimism} {
        set verdict "FAIL optimistic"
        incr failures
      } elseif {$pessimism_judged && [lindex [dict get $entry low] 0] < -$pessimism} {
        set verdict "FAIL pessimistic"
        incr failures
      }
      if {[dict get $entry untimed]} { append verdict ", [dict get $entry untimed] untimed in both" }
      if {[dict get $entry compared]} {
        lassign [dict get $entry high] high high_port flat_slack model_slack
        lassign [dict get $entry low] low low_port
        line [format "  %-6s %-10s %-18s %9.1f %9.1f %+10.1f  %-18s %+10.1f  %s" $check $state \
                $high_port $flat_slack $model_slack $high $low_port $low $verdict]
      } else {
        line [format "  %-6s %-10s %-18s %9s %9s %10s  %-18s %10s  %s" $check $state - - - - - - $verdict]
      }
    }
  }
}
line ""
close $report

set count [llength [concat {*}[dict values $ports]]]
if {$failures} {
  puts "check_liberty_model: FAIL $corner, rows failed: $failures (optimistic by more than $optimism ps,\
        pessimistic by more than $pessimism ps derated, or timed on one side only)"
  exit 1
}
puts "check_liberty_model: PASS $corner, $count ports in [dict size $ports] groups within +$optimism/-$pessimism ps\
      derated and +$optimism ps underated"
