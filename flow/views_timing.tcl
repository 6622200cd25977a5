# ============================================================================
# views_timing.tcl : timing model or resolved SDC of one corner
# ============================================================================

proc fail {message} {
  puts stderr "views_timing: ERROR $message"
  exit 1
}

foreach name {STE_DB STE_SIGNOFF STE_CORNER STE_SPEF STE_SDC STE_WRITE STE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner  $::env(STE_CORNER)
set spef    $::env(STE_SPEF)
set write   $::env(STE_WRITE)
set out     $::env(STE_OUT)
set root    [file normalize [file dirname [info script]]/..]

if {$corner ni {SS TT FF}} { fail "STE_CORNER is $corner, not SS, TT or FF" }
if {$write ni {model sdc slews}} { fail "STE_WRITE is $write, not model, sdc or slews" }
set inputs [list $::env(STE_DB) $::env(STE_SDC) $spef]
if {$write eq "model"} {
  if {![info exists ::env(STE_SLEWS)] || $::env(STE_SLEWS) eq ""} { fail "STE_SLEWS is not set" }
  lappend inputs $::env(STE_SLEWS)
}
foreach file $inputs {
  if {![file readable $file]} { fail "missing input $file" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Only this corner is loaded, because a second corner in the session mixes
# its clock latency into the model's arcs.
source $root/flow/views_libs.tcl
read_corner_libs $corner $::env(STE_SIGNOFF)

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
read_db $::env(STE_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef

set ::clock_tree_built 1
set here [pwd]
cd $root
if {[catch {source $::env(STE_SDC)} message]} { cd $here; fail "reading $::env(STE_SDC): $message" }
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# The SDC's arrival queries freeze each net's reduced model, so the port
# loads only reach the timer once the SPEF is read again.
read_spef $spef

# ----------------------------------------------------------------------------
# Data input drivers
# ----------------------------------------------------------------------------
# The model's session gives each data input the sign-off driver of the
# common constraints, so that its setup and hold arcs hold the real edge and
# the real delay of that driver into the pin's own net, as flat timing of
# the block has them. The chip adds its own driver's delay into the model
# pin's lumped capacitance, so that lumped delay is taken back out of the
# arcs. An ideal edge with the driver's delay added lumped read up to 15 ps
# later than flat timing at an input whose net runs far to its buffer (R14,
# tap_tms), which made hold arcs optimistic.
#
# This session reads the func SDC as signed off, with that driver on every
# input, and measures each data input's lumped driver delay, with derates
# and without them, from the port to its first load. It writes the driver
# command and the delays for the model's session.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_full_name $clock]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $clock_ports $name]} { lappend data_inputs $name }
}

# The port's own arrival leaves its driver out, and a lumped load has no
# wire delay, so a load pin's arrival less the port's is the driver delay.
# A port that reaches no pin, or a side of one that has no arrival (held by
# case analysis, or early paths of a reset), is left out; an arc that needs
# it stops the model.
proc lumped_driver_delays {ports} {
  # A slack query runs the timer, which an arrival query alone does not.
  get_property [get_ports [lindex $ports 0]] slack_max
  set found {}
  foreach name $ports {
    set pin [sta::get_port_pin [get_ports $name]]
    set load [lindex [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] 0]
    if {$load eq ""} continue
    foreach side {max min} {
      foreach edge {rise fall} {
        set at_load [get_property $load arrival_${side}_$edge]
        set at_port [get_property $pin arrival_${side}_$edge]
        if {$at_load in {INF -INF} || $at_port in {INF -INF}} continue
        foreach value [list $at_load $at_port] {
          if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "unparsed arrival '$value' at $name or [get_full_name $load] ($side $edge)"
          }
        }
        set delay [expr {$at_load - $at_port}]
        if {$delay <= 0 || $delay > 500} { fail "no driver delay at $name ($side $edge): $delay" }
        dict set found $name $side $edge $delay
      }
    }
  }
  return $found
}

if {$write eq "slews"} {
  set handle [open $root/constraints/ste_common.tcl]
  set common [read $handle]
  close $handle
  set drivers [regexp -all -inline -line {^set_driving_cell (.*) \[all_inputs\]$} $common]
  if {[llength $drivers] != 2} { fail "constraints/ste_common.tcl has no single set_driving_cell line on all inputs" }
  set driver_args [lindex $drivers 1]

  set_delay_calculator lumped_cap
  set delays {}
  foreach state {derated underated} {
    if {$state eq "underated"} { unset_timing_derate }
    dict set delays $state [lumped_driver_delays $data_inputs]
  }
  set_delay_calculator dmp_ceff_elmore
  set measured [dict size [dict get $delays underated]]
  if {$measured == 0} { fail "no data input reaches a pin" }

  file mkdir [file dirname $out]
  set handle [open $out w]
  puts $handle "set_driving_cell $driver_args \[get_ports {$data_inputs}\]"
  puts $handle [list set ::data_driver_delays $delays]
  close $handle
  puts "views_timing: driver of [llength $data_inputs] data inputs, lumped delays of $measured, written to $out"
  exit 0
}

if {$write eq "model"} {
  source $::env(STE_SLEWS)
  if {![info exists ::data_driver_delays]} { fail "$::env(STE_SLEWS) gives no driver delays" }
  # The driver's arrival queries freeze the reduced nets again.
  read_spef $spef
}

# Each check arc of a data input loses the lumped driver delay that the chip
# adds, on the late edge for setup and the early one for hold. The margins
# below count the real driver's derate into the arc, and the chip derates
# its lumped delay as well, so that derate is taken back out too.
proc data_driver {pin check table} {
  set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  foreach state {derated underated} {
    if {![dict exists $::data_driver_delays $state $pin $side $edge]} {
      fail "no $state lumped driver delay at $pin ($side $edge)"
    }
    set d($state) [dict get $::data_driver_delays $state $pin $side $edge]
  }
  set derate [expr {abs($d(derated) - $d(underated))}]
  if {$check eq "setup"} {
    return [expr {-$d(underated) - $derate}]
  }
  return [expr {$d(underated) - $derate}]
}

# ----------------------------------------------------------------------------
# Check derates
# ----------------------------------------------------------------------------
# The chip derates the model's delay arcs as it does any cell's, but never
# its check arcs. Each setup and hold arc is therefore raised by what the
# func mode's derates take from the block's own slack at that input and
# edge. The arrival at the pin is left out, because the chip derates the
# clock of the register that launches it. The chip also derates its own
# clock driver, so that driver's share, at its lumped delay, is taken back
# out of the arcs of its clock.
proc input_margins {} {
  set margins {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $::clock_ports $name]} continue
    set pin [sta::get_port_pin $port]
    foreach {check side sign} {setup max 1 hold min -1} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {$slack in {INF -INF}} continue
        set arrival [get_property $pin arrival_${side}_$edge]
        foreach value [list $slack $arrival] {
          if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "unparsed $check $edge timing '$value' at $name"
          }
        }
        dict set margins $name $check $edge [expr {$slack + $sign * $arrival}]
      }
    }
  }
  return $margins
}

proc lumped_arrivals {} {
  set_delay_calculator lumped_cap
  set arrivals {}
  dict for {port clock} $::clock_ports {
    set load [lindex [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] 0]
    if {$load eq ""} { fail "clock port $port drives no pin" }
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set arrivals $port $side $edge [get_property $load arrival_${side}_$edge]
      }
    }
  }
  set_delay_calculator dmp_ceff_elmore
  return $arrivals
}

if {$write eq "model"} {
  set derated_margins [input_margins]
  set derated_drivers [lumped_arrivals]

  # write_timing_model times without derates, so the model's own timing is
  # measured without them from here on.
  unset_timing_derate
  set underated_drivers [lumped_arrivals]

  set driver_derates {}
  dict for {port clock} $clock_ports {
    foreach edge {rise fall} {
      dict set driver_derates $port setup $edge [expr {[dict get $underated_drivers $port min $edge] \
                                                       - [dict get $derated_drivers $port min $edge]}]
      dict set driver_derates $port hold $edge [expr {[dict get $derated_drivers $port max $edge] \
                                                      - [dict get $underated_drivers $port max $edge]}]
      foreach check {setup hold} {
        set derate [dict get $driver_derates $port $check $edge]
        if {![string is double -strict $derate] || $derate < 0 || $derate > 100} {
          fail "no $check derate of the driver at $port ($edge): $derate"
        }
      }
    }
  }

  set check_derates {}
  set largest {setup 0.0 hold 0.0}
  dict for {name checks} [input_margins] {
    dict for {check edges} $checks {
      dict for {edge margin} $edges {
        if {![dict exists $derated_margins $name $check $edge]} {
          fail "$name ($check $edge) is timed without derates only"
        }
        set derate [expr {$margin - [dict get $derated_margins $name $check $edge]}]
        if {$derate < -0.01} { fail [format "derates add %.2f ps of %s slack at %s (%s)" [expr {-$derate}] $check $name $edge] }
        dict set check_derates $name $check $edge $derate
        dict set largest $check [expr {max([dict get $largest $check], $derate)}]
      }
    }
  }
  puts [format "views_timing: check derates at %d inputs, up to %.2f ps setup and %.2f ps hold" \
          [dict size $check_derates] [dict get $largest setup] [dict get $largest hold]]
  dict for {port checks} $driver_derates {
    puts [format "views_timing: %-4s driver derate %.2f/%.2f ps setup, %.2f/%.2f ps hold (rise/fall)" $port \
            [dict get $checks setup rise] [dict get $checks setup fall] [dict get $checks hold rise] [dict get $checks hold fall]]
  }
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# The chip sees a clock pin as its capacitance alone and times its own
# driver into that lumped load. The model SDC keeps the sign-off driver on
# each clock port, so the tree sees the real edge through the port's net,
# and the driver's lumped delay is taken back out of every arc of that
# clock once the model is written. write_timing_model sets any source
# latency aside, so the arcs are edited instead. Without the driver, the
# first tree buffer sees an ideal edge and the slow model's arcs come out
# up to 10 ps short.
proc driver_delays {port clock} {
  set loads [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"]
  if {![llength $loads]} { fail "clock port $port drives no pin" }
  set load [lindex $loads 0]
  set delays {}
  foreach edge {rise fall} {
    set arrival [get_property $load arrival_max_$edge]
    dict set delays $edge [expr {$arrival - [dict get $::edge_times $clock $edge]}]
  }
  return [list [get_full_name $load] $delays]
}

if {$write eq "model"} {
  set edge_times {}
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      dict set edge_times [get_full_name $clock] $edge [sta::time_sta_ui [$clock time $edge]]
    }
  }

  set reference {}
  dict for {port clock} $clock_ports {
    lassign [driver_delays $port $clock] load delays
    dict set reference $port $delays
  }

  # Wire delays are zero in the lumped calculator, so a load pin's arrival
  # is the driver's delay into the whole net as one capacitance.
  set_delay_calculator lumped_cap
  set lumped {}
  dict for {port clock} $clock_ports {
    lassign [driver_delays $port $clock] load delays
    foreach edge {rise fall} {
      set delay [dict get $delays $edge]
      if {![string is double -strict $delay] || $delay <= 0 || $delay > 1000} {
        fail "no driver delay at $port ($edge): $delay"
      }
    }
    dict set lumped $port $delays
  }
  set_delay_calculator dmp_ceff_elmore

  dict for {port clock} $clock_ports {
    lassign [driver_delays $port $clock] load delays
    foreach edge {rise fall} {
      if {abs([dict get $delays $edge] - [dict get $reference $port $edge]) > 0.001} {
        fail "the delay calculator did not come back to the session's own at $load"
      }
      puts [format "views_timing: %-4s %s driver %6.2f ps lumped, arrival %6.2f ps at %s" \
              $port $edge [dict get $lumped $port $edge] [dict get $delays $edge] $load]
    }
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# write_timing_model times an output without its load and adds the driver's
# delay into the load from the cell's table. That leaves out the wire
# between driver and pin, up to 2 ps at the slow corner. It also writes the
# late arrival alone, which hold at the chip would read as the early one.
# The late and early arrivals at each output's own load are measured here.
# Each clock-to-output arc is raised to the late one where it falls short,
# and a second arc is added for the early one.
if {$write eq "model"} {
  set arrivals {}
  set port_loads {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set port_loads $name [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
    foreach side {max min} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
          set clock [get_property $end startpoint_clock]
          if {$clock eq "" || [$end is_path_delay]} continue
          set clock [get_full_name $clock]
          set arrival [get_property [lindex [get_property $end points] end] arrival]
          if {[dict exists $arrivals $name $clock $side $edge]} {
            set arrival [expr "$side\($arrival, [dict get $arrivals $name $clock $side $edge])"]
          }
          dict set arrivals $name $clock $side $edge $arrival
        }
      }
    }
  }
  puts "views_timing: late and early arrivals at [dict size $arrivals] outputs"

  # These queries froze the reduced nets with the output loads in them, and
  # write_timing_model takes the loads off before it times the outputs.
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Model edits
# ----------------------------------------------------------------------------
# Linear in the load, and extended past the table's ends, as the timer reads
# it.
proc interpolate {axis values load} {
  if {[llength $axis] < 2} { return [lindex $values 0] }
  set i 0
  while {$i < [llength $axis] - 2 && $load > [lindex $axis $i+1]} { incr i }
  lassign [lrange $axis $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {text} {
  set found {}
  foreach value [split $text ","] {
    set value [string trim $value]
    if {![string is double -strict $value]} { fail "unparsed value '$value' in the model" }
    lappend found $value
  }
  return $found
}

# Copy of a timing group with each delay or constraint table moved by the
# amount that the script gives for it. The script runs in the caller, with
# table (cell_rise, cell_fall, rise_constraint or fall_constraint), axis and
# values set there.
proc moved_group {lines script} {
  upvar 1 table caller_table axis caller_axis values caller_values
  set result {}
  set table ""
  set axis {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> name]} {
      set table $name
      set axis {}
    }
    if {[regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> text]} {
      set axis [numbers $text]
    }
    if {[regexp {^\s*values\s*\(} $line] && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
      if {![regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$} $line -> head text tail]} {
        fail "unparsed values line in the model: $line"
      }
      set values [numbers $text]
      lassign [list $table $axis $values] caller_table caller_axis caller_values
      set shift [uplevel 1 $script]
      set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ","]$tail
    }
    lappend result $line
  }
  return $result
}

# Two arcs of one kind between the same pins are kept apart only by their
# conditions. The clock is never constant at the chip, so both arcs stay
# active, and the timer takes the late one for setup and the early one for
# hold.
proc conditioned {lines condition} {
  set result {}
  foreach line $lines {
    lappend result $line
    if {[regexp {^(\s*)timing_type\s*:} $line -> indent]} {
      lappend result "${indent}when : \"$condition\";" "${indent}sdf_cond : \"$condition\";"
    }
  }
  if {[llength $result] != [llength $lines] + 2} { fail "no timing_type in an arc to be conditioned" }
  return $result
}

# The clock-to-output, setup, hold and clock tree arcs of the clock pins lose
# the driver delay (setup gains it), and setup and hold gain the check
# derate of their input. An inverting clock tree arc takes the other edge's
# delay. Any other kind of arc stops the run, since its early timing would
# not be bounded.
#
# A check that the func mode cuts as a clock crossing has no slack to
# measure (hold of the scan input whose register is on pclk, budgeted on
# clk). Its arc takes the largest derate of its kind at any input.
proc check_derate {pin check table clock clock_edge} {
  set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
  if {[dict exists $::check_derates $pin $check $edge]} {
    set derate [dict get $::check_derates $pin $check $edge]
  } else {
    dict lappend ::bounded_arcs $pin "$check $edge"
    set derate [dict get $::largest $check]
  }
  return [expr {max(0.0, $derate - [dict get $::driver_derates $clock $check $clock_edge])}]
}

proc edited_groups {lines pin capacitance} {
  set related ""
  set type ""
  set sense ""
  foreach line $lines {
    regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
    regexp {^\s*timing_sense\s*:\s*(\w+)\s*;} $line -> sense
  }
  set clock [expr {[string match *_clock_tree_path $type] ? $pin : $related}]
  if {![dict exists $::lumped $clock]} { fail "a $type arc of $pin is timed from $clock, not from a clock pin" }
  set delays [dict get $::lumped $clock]
  set clock_name [dict get $::clock_ports $clock]

  switch -regexp -matchvar match -- $type {
    {^(rising|falling)_edge$} {
      set edge [string map {rising rise falling fall} [lindex $match 1]]
      if {![dict exists $::arrivals $pin $clock_name]} { fail "no arrival at $pin from $clock_name" }
      set measured [dict get $::arrivals $pin $clock_name]
      set load [expr {$capacitance + [dict get $::port_loads $pin]}]
      set edge_time [dict get $::edge_times $clock_name $edge]
      set groups {}
      foreach side {max min} condition [list $clock !$clock] {
        set group [moved_group $lines {
          set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
          if {![dict exists $measured $side $rf]} { fail "no $side $rf arrival at $pin from $clock_name" }
          set target [expr {[dict get $measured $side $rf] - $edge_time}]
          set written [interpolate $axis $values $load]
          if {$side eq "max" && abs($target - $written) > 5} {
            fail [format "the model's arc from %s to %s (%s) is %.2f ps at %.2f fF, the block's %.2f ps" \
                    $clock $pin $rf $written $load $target]
          }
          set correction [expr {$side eq "max" ? max(0.0, $target - $written) : $target - $written}]
          expr {$correction - [dict get $delays $edge]}
        }]
        lappend groups {*}[conditioned $group $condition]
      }
      incr ::early_arcs
      return $groups
    }
    {^setup_(rising|falling)$} {
      set edge [string map {rising rise falling fall} [lindex $match 1]]
      incr ::derated_arcs
      return [moved_group $lines {expr {[dict get $delays $edge] + [check_derate $pin setup $table $clock $edge] \
                                          + [data_driver $pin setup $table]}}]
    }
    {^hold_(rising|falling)$} {
      set edge [string map {rising rise falling fall} [lindex $match 1]]
      incr ::derated_arcs
      return [moved_group $lines {expr {[check_derate $pin hold $table $clock $edge] - [dict get $delays $edge] \
                                          + [data_driver $pin hold $table]}}]
    }
    {^(min|max)_clock_tree_path$} {
      if {$sense ni {positive_unate negative_unate}} { fail "clock tree arc of $pin with sense '$sense'" }
      return [moved_group $lines {
        set rise [expr {($table eq "cell_rise") == ($sense eq "positive_unate")}]
        expr {-[dict get $delays [expr {$rise ? "rise" : "fall"}]]}
      }]
    }
  }
  fail "unexpected timing_type '$type' at $pin"
}

proc edit_model {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle

  set result {}
  set group {}
  set depth 0
  set group_depth 0
  set pin ""
  set capacitance ""
  set edited 0
  set ::early_arcs 0
  set ::derated_arcs 0
  set ::bounded_arcs {}
  foreach line $lines {
    if {!$group_depth} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} { set capacitance "" }
      regexp {^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;} $line -> capacitance
      if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set group_depth [expr {$depth + 1}]
        set group {}
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$group_depth} {
      lappend group $line
      if {$depth < $group_depth} {
        if {$capacitance eq ""} { fail "pin $pin has no capacitance ahead of its arcs" }
        lappend result {*}[edited_groups $group $pin $capacitance]
        incr edited
        set group_depth 0
      }
    } else {
      lappend result $line
    }
  }
  if {$depth != 0 || $group_depth} { fail "unbalanced braces in $file" }
  if {!$edited} { fail "no timing group found in $file" }

  set handle [open $file w]
  puts -nonewline $handle [join $result "\n"]
  close $handle
  puts "views_timing: $edited timing groups edited, $::early_arcs of them given an early twin,\
        $::derated_arcs check arcs derated"
  dict for {pin tables} $::bounded_arcs {
    puts "views_timing: $pin takes the largest check derate on [join $tables {, }], untimed in the func mode"
  }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
file mkdir [file dirname $out]
if {$write eq "sdc"} {
  write_sdc -no_timestamp -digits 4 $out
} else {
  regsub {\.lib(\.raw)?$} [file tail $out] {} name
  write_timing_model -library_name $name -cell_name ste $out
}
if {![file exists $out] || [file size $out] == 0} { fail "$out was not written" }
if {$write eq "model"} {
  edit_model $out
}
puts "views_timing: wrote $out"
