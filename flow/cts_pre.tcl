# ============================================================================
# cts_pre.tcl : clock wire model and macro clock pins before CTS
# ============================================================================

# The platform's clock wire estimate (51 ohm/mm) is far above M5, where the
# tree trunks run.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, clocked well ahead of the
# flops. Their clock pins are taken off here and joined to the register tree
# after it is built (cts_post.tcl).
set ::ste_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "Macro [$inst getName] has no clock"
  }
  lappend ::ste_macro_clocks [$inst getName] [$net getName]
  $iterm disconnect
}
utl::info FLW 931 "[expr {[llength $::ste_macro_clocks] / 2}] macro clock pins held off the tree"
