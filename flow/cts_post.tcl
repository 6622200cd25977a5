# ============================================================================
# cts_post.tcl : macro clocks, port budgets and repair after CTS
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro joins the nearest leaf net of its own clock, so that it is
# clocked with the flops around it. A leaf takes one macro at most, because
# two macro clock pins on one leaf net took the flops beside them to 65 ps of
# slew against 60 in run R06.
proc leaf_nets {root} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match "SDF*" $master] || [string match "DFF*" $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set macro_leaves {}
foreach {name root} $::ste_macro_clocks {
  set inst  [$block findInst $name]
  set pin   [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best  ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    if {[$net getName] in $macro_leaves} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "No leaf of $root near macro $name"
  }
  $pin connect $best
  lappend macro_leaves [$best getName]
  utl::info FLW 933 [format "Macro %s clocked from %s, %.1f um from its driver" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# Budgets count from the built tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(STE_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_ste_cts_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s corner worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
close $report
