# ============================================================================
# pdn.tcl : power grid from the M1 rails to the bump mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps, which also cross the macros' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.056 -pitch 10.8 -offset 1.2

# ----------------------------------------------------------------------------
# Bump mesh
# ----------------------------------------------------------------------------
# Each bump column carries a bus of five M9 straps of its own rail, and each
# bump row a bus of five M8 straps, so the middle straps cross on the bump.
# 2.0 um is the layers' maximum width. At a 4 um pitch pdngen dropped every
# other strap of a bus, so the straps stay 5 um apart.
set bump_pitch  50.0
set bus_width   2.0
set bus_pitch   5.0
set bus_straps  5

# bumps 50 um apart for each rail, from the die origin VDD at (2.65, 30.3), VSS at (27.65, 5.3)
set bump_origin {VDD {2.65 30.3} VSS {27.65 5.3}}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# lay one strap of every bus of a rail, at pitch 50 from the core's edge
proc add_bus_strap {layer net centre core_low core_high width pitch} {
  set offset [expr {fmod(fmod($centre - $core_low, $pitch) + $pitch, $pitch)}]
  if {$offset < $width / 2} {
    set offset [expr {$offset + $pitch}]
  }
  if {$core_low + $offset + $width / 2 > $core_high} {
    return
  }
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -nets $net
}

foreach {net origin} $bump_origin {
  lassign $origin bump_x bump_y
  set column [expr {[$die xMin] / double($units) + $bump_x}]
  set row    [expr {[$die yMin] / double($units) + $bump_y}]
  for {set strap 0} {$strap < $bus_straps} {incr strap} {
    set shift [expr {($strap - ($bus_straps - 1) / 2) * $bus_pitch}]
    add_bus_strap M9 $net [expr {$column + $shift}] \
      [expr {[$core xMin] / double($units)}] [expr {[$core xMax] / double($units)}] $bus_width $bump_pitch
    add_bus_strap M8 $net [expr {$row + $shift}] \
      [expr {[$core yMin] / double($units)}] [expr {[$core yMax] / double($units)}] $bus_width $bump_pitch
  }
}

# ----------------------------------------------------------------------------
# Core connections
# ----------------------------------------------------------------------------
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays break the deck's via spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [lsort -unique $macro_masters] -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}
