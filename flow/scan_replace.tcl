# ============================================================================
# scan_replace.tcl : swap flops for their muxed-scan twins
# ============================================================================

# The TAP's tck flops hold the test mode during a test, so they stay plain.
# Chains are stitched by location after placement, so SI is left open here.

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_net  [$block findNet scan_en]
set swapped   0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    continue
  }
  if {[string match "u_tap.*" [$inst getName]]} {
    continue
  }

  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$twin eq "NULL"} {
    utl::error FLW 900 "No scan twin for $master"
  }

  # Reconnect CLK, D and QN on a new instance of the same name.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed   [$inst isPlaced]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_net
  if {$placed} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus PLACED
  }
  incr swapped
}

utl::info FLW 901 "Scan replacement: $swapped flops swapped to their scan twins"
