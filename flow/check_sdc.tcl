# ============================================================================
# check_sdc.tcl : one constraint file against the placed design
# ============================================================================

# Run in the ORFS environment (vars.sh) with STE_SDC naming the file and
# STE_DB the database. Fails on a name that matches nothing, on any other
# warning or error while reading, on an unconstrained endpoint and on an input
# that reaches an endpoint with neither an input delay nor a set_max_delay.

source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(STE_DB)

# constraints, with every message of the read kept
sta::redirect_string_begin
set failed [catch {read_sdc $::env(STE_SDC)} message]
set messages [sta::redirect_string_end]
puts $messages

set failures {}
if {$failed} {
  lappend failures "read_sdc stopped: $message"
}
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    lappend failures $line
  }
}

# Endpoints. OpenSTA passes no clock edge through a clock gate whose enable
# or test enable case analysis holds at 1, and it counts an endpoint as
# unconstrained when only a set_max_delay from an asynchronous input reaches
# it. An endpoint whose every startpoint is of these two kinds is listed but
# not failed.
set held_clocks {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  foreach pin {ENA SE} {
    if {[sta::pin_sim_logic_value [get_pins $name/$pin]] eq "1"} {
      lappend held_clocks [get_full_name [get_nets -of_objects [get_pins $name/GCLK]]]
    }
  }
}

foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach endpoint [lrange $error 1 end] {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      lappend failures "unconstrained endpoint $endpoint"
      continue
    }

    # scan inputs stay open until the chains are stitched
    if {[get_property $pin lib_pin_name] eq "SI" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      continue
    }

    set starts [get_fanin -to $pin -startpoints_only]
    set excused [llength $starts]
    foreach start $starts {
      if {[$start is_top_level_port]} {
        set paths [find_timing_paths -from $start -to $pin -path_delay max]
        if {![llength $paths] || ![[lindex $paths 0] is_path_delay]} {
          set excused 0
        }
      } elseif {[get_full_name [get_nets -of_objects $start]] ni $held_clocks} {
        set excused 0
      }
    }
    if {$excused} {
      puts "NOTE: $endpoint is reached only through a held-open clock gate or by set_max_delay"
    } else {
      lappend failures "unconstrained endpoint $endpoint"
    }
  }
}

# An input without a delay passes only if a set_max_delay bounds every path
# from it to an endpoint. A path that the mode's case analysis stops at a gate
# input reaches no endpoint (pclk at the test mux in shift and capture).
foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
  foreach port [lrange $error 1 end] {
    set bounded 0
    set open {}
    foreach path [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [[$path path] pin]
      if {[$path is_path_delay]} {
        incr bounded
      } elseif {[llength [get_fanout -from $end -trace_arcs all -pin_levels 1]] == 1} {
        lappend open [get_full_name $end]
      }
    }
    if {[llength $open]} {
      lappend failures "input $port has no input delay and reaches [llength $open] endpoints, e.g. [lindex $open 0]"
    } elseif {!$bounded} {
      puts "NOTE: input $port reaches no endpoint in this mode"
    }
  }
}

# Both clocks pass the pclk mux in the flow's own file, which leaves the test
# controls free, so only the mode files are held to one clock a register.
set one_clock [expr {[file tail $::env(STE_SDC)] ne "ste_flow.sdc"}]
foreach error [sta::check_timing_cmd 0 1 $one_clock 1 0 1 1] {
  lappend failures "[lindex $error 0] [lrange $error 1 5]"
}

foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
  utl::error FLW 930 "$::env(STE_SDC): [llength $failures] constraint checks failed"
}
utl::info FLW 931 "$::env(STE_SDC): every name matched and every endpoint is constrained"
