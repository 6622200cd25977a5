# ============================================================================
# macro_query.tcl : find a macro by its group and bank
# ============================================================================

# The generated macro placement names each slot by group (buy_table,
# sell_table, order_store) and bank, and this finds the one macro that the
# synthesized netlist holds there.
proc ste_macro {group bank} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp "\\.u_${group}\\\[${bank}\\\]\\." $name]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "Expected one $group macro in bank $bank, found [llength $found]"
  }
  return [lindex $found 0]
}
