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
if {$write ni {model sdc}} { fail "STE_WRITE is $write, not model or sdc" }
foreach file [list $::env(STE_DB) $::env(STE_SDC) $spef] {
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
puts "views_timing: wrote $out"
