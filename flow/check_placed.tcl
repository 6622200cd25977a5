# ============================================================================
# check_placed.tcl : stop the flow on unplaceable or unconstrained results
# ============================================================================

# Sourced after global placement. Each failure is listed, then the step stops.
# The grid itself is checked right after it is built (check_grid.tcl).

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Scan inputs stay open until the chains are stitched, and an open pin is no
# endpoint of any path. OpenSTA also counts a reset synchronizer's input as
# unconstrained, though a set_max_delay from the reset pin bounds it.
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach endpoint [lrange $error 1 end] {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      lappend failures "unconstrained endpoint $endpoint"
      continue
    }
    if {[get_property $pin lib_pin_name] eq "SI" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      continue
    }

    set starts [get_fanin -to $pin -startpoints_only]
    set bounded [llength $starts]
    foreach start $starts {
      set paths [find_timing_paths -from $start -to $pin -path_delay max]
      if {![$start is_top_level_port] || ![llength $paths] || ![[lindex $paths 0] is_path_delay]} {
        set bounded 0
      }
    }
    if {!$bounded} {
      lappend failures "unconstrained endpoint $endpoint"
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  lappend failures "no macros in the design"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Placement adds port and repair buffers after the grid was connected.
global_connect

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
  utl::error FLW 910 "[llength $failures] placement checks failed"
}
utl::info FLW 911 "Placement checks passed: endpoints constrained, macros legal, supplies connected"
