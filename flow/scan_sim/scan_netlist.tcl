# ============================================================================
# scan_netlist.tcl : gate-level Verilog from a placed database
# ============================================================================

read_db $::env(SCAN_DB)

# Physical-only masters
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan_netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical-only masters left out"
