# ============================================================================
# sdf_write.tcl : slow-corner SDF of the routed ste database
# ============================================================================

proc fail {message} {
  puts stderr "sdf_write: ERROR $message"
  exit 1
}

foreach name {MBIST_DB MBIST_SPEF MBIST_SIGNOFF MBIST_SDF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [list $::env(MBIST_DB) $::env(MBIST_SPEF)] {
  if {![file readable $file]} { fail "missing input $file" }
}
set root [file normalize [file dirname [info script]]/../..]

# Libraries
source $root/flow/views_libs.tcl
read_corner_libs SS $::env(MBIST_SIGNOFF)

# Design and parasitics
read_db $::env(MBIST_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(MBIST_SPEF)] 1]
read_spef $::env(MBIST_SPEF)

# SDF
write_sdf -divider . -digits 4 $::env(MBIST_SDF)
puts "sdf_write: [llength [get_cells *]] cells in $::env(MBIST_SDF)"
