# ============================================================================
# worst_paths.tcl : worst timing paths of one mode and corner
# ============================================================================

proc fail {message} {
  puts stderr "worst_paths: ERROR $message"
  exit 1
}

foreach name {STE_DB STE_SIGNOFF STE_MODE STE_CORNER STE_CHECK STE_PATHS STE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode    $::env(STE_MODE)
set corner  $::env(STE_CORNER)
set check   $::env(STE_CHECK)
set count   $::env(STE_PATHS)
set root    [file normalize [file dirname [info script]]/..]
set sdc     $root/constraints/ste_$mode.sdc
set spef    $::env(STE_SIGNOFF)/parasitics/$corner.spef
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if {$check ni {setup hold}} { fail "STE_CHECK is $check, not setup or hold" }
if {$corner ni {SS TT FF}} { fail "STE_CORNER is $corner, not SS, TT or FF" }
if {![string is integer -strict $count] || $count < 1} { fail "STE_PATHS is $count, not a count of paths" }
foreach file [list $::env(STE_DB) $sdc $spef] {
  if {![file readable $file]} { fail "missing input $file" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Sign-off keeps its own copy of the SEQ views, with the clock gate's
# conditional arcs made unconditional. The copy is taken where it exists.
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set stem $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date
    set fixed $::env(STE_SIGNOFF)/liberty$stem.lib
    if {[file readable $fixed]} {
      lappend libs $fixed
    } elseif {[file readable $stem.lib.gz]} {
      lappend libs $stem.lib.gz
    } else {
      lappend libs $stem.lib
    }
  }
}
lappend libs $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib

suppress_message STA 1212
foreach lib $libs {
  if {![file readable $lib]} { fail "missing input $lib" }
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
read_db $::env(STE_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef

# The port budgets measure the routed clock tree, so clocks are propagated
# before the SDC asks for arrivals.
set ::clock_tree_built 1
set here [pwd]
cd $root
source $sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival queries freeze each net's reduced model, so set_load on
# the ports only reaches the timer after the SPEF is read a second time.
read_spef $spef

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set side [expr {$check eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $side -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack]

# Every path group gives its own count, so the list is cut after the sort.
set ends [lrange $ends 0 $count-1]
if {![llength $ends]} { fail "no $check paths in $mode at $corner" }

# A later arrival query on a pin frees the path ends, so every value is
# copied out of them first.
set paths {}
foreach path_end $ends {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  set mark ""
  regexp {^\S+ \S+ \S+ \S+ ([\^v]) } [[lindex [get_property $path_end points] 0] tag] -> mark
  set capture ""
  if {[$path_end target_clk_path] ne "NULL"} { set capture [sta::time_sta_ui [$path_end target_clk_delay]] }
  lappend paths [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
                   $mark $capture $points]
}

proc stage_label {pin previous} {
  if {![$pin is_top_level_port]} {
    set inst [$pin instance]
    if {![$previous is_top_level_port] && [$previous instance] eq $inst} {
      return "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "wire to [get_full_name $pin]" }
  return "net [get_full_name $net]"
}

# The data path begins at the register output, so the arrival at its clock
# pin for the launching edge splits off clock to Q.
proc launch_latency {pin mark side} {
  if {[$pin is_top_level_port] || $mark eq ""} { return "" }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  foreach clock_pin [get_pins -of_objects [$pin instance]] {
    if {[get_property $clock_pin is_register_clock]} {
      return [get_property $clock_pin arrival_${side}_$edge]
    }
  }
  return ""
}

proc largest_stages {points latency number} {
  lassign [lindex $points 0] previous arrival
  set stages {}
  if {$latency ne ""} {
    set inst [$previous instance]
    lappend stages [list [expr {$arrival - $latency}] "[get_full_name $inst] ([get_property $inst ref_name]) clock to Q"]
  }
  foreach point [lrange $points 1 end] {
    lassign $point pin time
    lappend stages [list [expr {$time - $arrival}] [stage_label $pin $previous]]
    set previous $pin
    set arrival $time
  }
  lrange [lsort -real -decreasing -index 0 $stages] 0 $number-1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set worst [lindex $paths 0 0]
set figure n/a
set difference n/a
set summary $::env(STE_SIGNOFF)/report.json
if {[file readable $summary]} {
  set handle [open $summary]
  set text [read $handle]
  close $handle
  if {[regexp "\"${check}_slack_${mode}_${corner}_ns\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
    set figure [format %+.1f [expr {$value * 1000.0}]]
    set difference [format %+.1f [expr {$worst - $value * 1000.0}]]
  }
}
if {$difference eq "-0.0"} { set difference +0.0 }

set out [open $::env(STE_REPORT) w]
puts $out "$check  $mode  $corner   worst [format %+.1f $worst] ps   sign-off $figure ps   difference $difference ps"
puts $out [format "  %-2s %7s %7s %7s %7s  %s" # slack launch capture arrival "start -> end / three largest stages"]
set rank 0
foreach path $paths {
  lassign $path slack end mark capture points
  lassign [lindex $points 0] start start_arrival
  set latency [launch_latency $start $mark $side]
  set launch [expr {$latency eq "" ? $start_arrival : $latency}]
  set capture [expr {$capture eq "" ? "-" : [format %.1f $capture]}]
  puts $out [format "  %-2d %+7.1f %7.1f %7s %7.1f  %s -> %s" [incr rank] $slack $launch $capture \
               [lindex $points end 1] [get_full_name $start] $end]
  set stages {}
  foreach stage [largest_stages $points $latency 3] {
    lappend stages [format "%.1f %s" {*}$stage]
  }
  puts $out [format "  %-2s %7s %7s %7s %7s  %s" "" "" "" "" "" [join $stages ",  "]]
}
puts $out ""
close $out
