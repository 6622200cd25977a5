# ============================================================================
# views_libs.tcl : Liberty files of one corner
# ============================================================================

# Sign-off keeps its own copy of the SEQ views, with the clock gate's
# conditional arcs made unconditional. The copy is taken where it exists.
proc corner_libs {corner signoff} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set stem $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date
      set fixed $signoff/liberty$stem.lib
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
}

proc read_corner_libs {corner signoff {patterns *}} {
  # openroad and sta name the same filter differently
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach lib [corner_libs $corner $signoff] {
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern [file tail $lib]]} { set wanted 1 }
    }
    if {!$wanted} continue
    if {![file readable $lib]} { fail "missing input $lib" }
    read_liberty $lib
  }
}
