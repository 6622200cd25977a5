# ============================================================================
# views_physical.tcl : LEF abstract and netlists of the final layout
# ============================================================================

proc fail {message} {
  puts stderr "views_physical: ERROR $message"
  exit 1
}

foreach name {STE_DB STE_VIEWS STE_OBS_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set views $::env(STE_VIEWS)
if {![file readable $::env(STE_DB)]} { fail "missing input $::env(STE_DB)" }
file mkdir $views

read_db $::env(STE_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDefUnits]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Taps, fill and decap have no signal pin. They are left out of the netlist
# for simulation and equivalence, and kept, with the supplies, for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $views/ste.v
write_verilog -include_pwr_gnd $views/ste_lvs.v

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# write_abstract_lef gives a rectangle for every shape, and its bloated form
# stops at the shapes' bounding box, short of the outline. The obstructions
# are therefore rewritten: the whole outline on every routing layer up to
# STE_OBS_TOP, the grid's own shapes above it, and nothing over a pin.
set raw $views/ste.raw.lef
write_abstract_lef $raw

set top_level [[$tech findLayer $::env(STE_OBS_TOP)] getRoutingLevel]
if {$top_level == 0} { fail "STE_OBS_TOP $::env(STE_OBS_TOP) is no routing layer" }
set full_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} { lappend full_layers [$layer getName] }
}

set die [$block getDieArea]
set outline [format "%g %g %g %g" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
               [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]

set handle [open $raw]
set lines [split [read $handle] "\n"]
close $handle

set head {}
set pin_rects {}
set obs {}
set section head
set layer ""
foreach line $lines {
  if {[regexp {^  OBS\s*$} $line]} { set section obs; continue }
  if {$section eq "obs"} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(.*?)\s*;} $line -> box]} {
      dict lappend obs $layer [join $box " "]
      continue
    }
    if {[regexp {^  END\s*$} $line]} { set section tail; continue }
    fail "unparsed obstruction line in $raw: $line"
  }
  if {$section eq "tail"} continue
  lappend head $line
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {[regexp {^\s*RECT\s+(.*?)\s*;} $line -> box]} { dict set pin_rects $layer [join $box " "] 1 }
}
if {$section ne "tail"} { fail "no obstruction section in $raw" }

set lef [open $views/ste.lef w]
puts $lef [join $head "\n"]
puts $lef "  OBS"
foreach name $full_layers {
  puts $lef "    LAYER $name ;"
  puts $lef "     RECT  $outline ;"
}
set kept 0
dict for {name boxes} $obs {
  if {$name in $full_layers} continue
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
  set own {}
  foreach box $boxes {
    if {![dict exists $pin_rects $name $box]} { lappend own $box }
  }
  if {![llength $own]} continue
  puts $lef "    LAYER $name ;"
  foreach box $own { puts $lef "     RECT  $box ;" }
  incr kept [llength $own]
}
puts $lef "  END"
puts $lef "END ste"
puts $lef "END LIBRARY"
close $lef
file delete $raw

puts "views_physical: [llength $physical] physical-only masters left out of ste.v"
puts "views_physical: obstructions over the outline on $full_layers, $kept grid shapes above"
