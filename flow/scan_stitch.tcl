# ============================================================================
# scan_stitch.tcl : stitch twelve placement-ordered scan chains
# ============================================================================

set block    [ord::get_db_block]
set db       [ord::get_db]
set chains   12
set lockup   [$db findMaster DLLx1_ASAP7_75t_L]
set buffer   [$db findMaster BUFx2_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Scan flops by clock net
# ----------------------------------------------------------------------------
array set domain_flops {}
set total 0
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 920 "Scan flop [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  lappend domain_flops([$clock getName]) \
    [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] {}]
  incr total
}

# A synchronizer's first stage may feed nothing but its second, so each pair
# stays together in its chain as one item, placed where the first stage is.
foreach domain [array names domain_flops] {
  array unset second_stage
  foreach flop $domain_flops($domain) {
    if {[regexp {^(.*)\.q((?:\\\[\d+\\\])?)\$} [lindex $flop 0] -> prefix bit]} {
      set second_stage($prefix.meta$bit) [lindex $flop 0]
    }
  }
  set items {}
  set paired {}
  foreach flop $domain_flops($domain) {
    regexp {^([^$]*)} [lindex $flop 0] -> stem
    if {[info exists second_stage($stem)]} {
      lset flop 3 $second_stage($stem)
      lappend paired $second_stage($stem)
    }
    lappend items $flop
  }
  set domain_flops($domain) [lmap flop $items {
    if {[lindex $flop 0] in $paired} continue
    set flop
  }]
}

proc weight {flops} {
  set count 0
  foreach flop $flops {
    incr count [expr {[lindex $flop 3] eq "" ? 1 : 2}]
  }
  return $count
}

set domains [lmap entry [lsort -integer -decreasing -index 1 \
  [lmap d [array names domain_flops] {list $d [weight $domain_flops($d)]}]] {lindex $entry 0}]
set main_domain [lindex $domains 0]
set side_domains [lrange $domains 1 end]
utl::info FLW 921 "Scan flops: $total on [llength $domains] clock nets ([join [lmap d $domains {format "%s %d" $d [weight $domain_flops($d)]}] {, }])"

# ----------------------------------------------------------------------------
# Chain lengths and stripes
# ----------------------------------------------------------------------------
# Chains are vertical stripes of the core, west to east, matched to the scan
# ports in their order along the south edge.
set base  [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  lappend lengths [expr {$base + ($k < $extra ? 1 : 0)}]
}

set ports {}
for {set i 0} {$i < $chains} {incr i} {
  set pin [lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0]
  lappend ports [list $i [[$pin getBBox] xMin]]
}
set port_order [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]

# Each side domain joins the stripe that holds its centroid.
set all_x [lsort -integer [lmap f [concat {*}[lmap d $domains {set domain_flops($d)}]] {lindex $f 1}]]
set edges {}
set count 0
foreach length [lrange $lengths 0 end-1] {
  incr count $length
  lappend edges [lindex $all_x $count]
}

array set stripe_side {}
foreach domain $side_domains {
  set sum 0
  foreach flop $domain_flops($domain) {
    incr sum [lindex $flop 1]
  }
  set centre [expr {$sum / [llength $domain_flops($domain)]}]
  set stripe 0
  foreach edge $edges {
    if {$centre >= $edge} {
      incr stripe
    }
  }
  while {[info exists stripe_side($stripe)]} {
    set stripe [expr {($stripe + 1) % $chains}]
  }
  set stripe_side($stripe) $domain
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each stripe runs north along its west half and back south along its east
# half, so that both ends lie near the scan pins.
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# A pair that overruns a stripe by one flop is taken from the next stripe's
# share, so lengths differ by one at most.
set main_flops [lsort -integer -index 1 $domain_flops($main_domain)]
set start 0
set carry 0
set plan {}
for {set stripe 0} {$stripe < $chains} {incr stripe} {
  set length [expr {[lindex $lengths $stripe] - $carry}]
  set segments {}
  if {[info exists stripe_side($stripe)]} {
    set side $domain_flops($stripe_side($stripe))
    lappend segments [lsort -integer -index 2 $side]
    incr length -[weight $side]
  }
  set stop $start
  set taken 0
  while {$taken < $length && $stop < [llength $main_flops]} {
    incr taken [weight [list [lindex $main_flops $stop]]]
    incr stop
  }
  set carry [expr {$taken - $length}]
  lappend segments [serpentine [lrange $main_flops $start [expr {$stop - 1}]]]
  set start $stop
  lappend plan [list [lindex $port_order $stripe] $segments]
}
if {$start != [llength $main_flops]} {
  utl::error FLW 922 "Scan stripes hold $start of [llength $main_flops] items on $main_domain"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set lockups 0
set manifest {}
foreach entry [lsort -integer -index 0 $plan] {
  lassign $entry index segments

  # scan_in buffer
  set in_port  [$block findBTerm "scan_in\[$index\]"]
  set in_box   [[lindex [$in_port getBPins] 0] getBBox]
  set in_buf   [odb::dbInst_create $block $buffer "scan_in_buffer_$index"]
  [$in_buf findITerm A] connect [$in_port getNet]
  place_near $in_buf [$in_box xMin] [[$block getCoreArea] yMin]
  set previous [output_net $in_buf Y]

  set cells {}
  set previous_domain ""
  set last_segment [expr {[llength $segments] - 1}]
  foreach segment $segments {
    # A synchronizer never ends a chain, so a pair there trades places with
    # the nearest plain flop ahead of it.
    if {[incr last_segment -1] < 0} {
      set position [expr {[llength $segment] - 1}]
      while {[lindex $segment $position 3] ne ""} {
        incr position -1
      }
      set segment [concat [lreplace $segment $position $position] [list [lindex $segment $position]]]
    }
    foreach flop [concat {*}[lmap item $segment {
      lassign $item name x y partner
      expr {$partner eq "" ? [list $item] : [list $item [list $partner $x $y {}]]}
    }]] {
      lassign $flop name x y
      set inst [$block findInst $name]
      set domain [[[$inst findITerm CLK] getNet] getName]

      # Lockup latch, clocked by the stage before it
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${index}_$lockups"]
        [$latch findITerm CLK] connect [$block findNet $previous_domain]
        [$latch findITerm D] connect $previous
        place_near $latch $x $y
        set previous [output_net $latch Q]
        lappend cells [$latch getName]
        incr lockups
      }

      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      set previous_domain $domain
      lappend cells $name
    }
  }

  # scan_out buffer, in place of the tie cell
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net  [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used [lmap i [$tie getITerms] {
      expr {[$i getNet] ne "NULL" && [[$i getNet] getSigType] eq "SIGNAL"}
    }]
    if {[lsearch $used 1] < 0} {
      odb::dbInst_destroy $tie
    }
  }
  set out_box [[lindex [$out_port getBPins] 0] getBBox]
  set out_buf [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
  [$out_buf findITerm A] connect $previous
  [$out_buf findITerm Y] connect $out_net
  place_near $out_buf [$out_box xMin] [[$block getCoreArea] yMin]

  set flops [llength [lsearch -all -not -glob $cells "scan_lockup_*"]]
  set chain_lockups [expr {[llength $cells] - $flops}]
  lappend manifest [list $index $flops $chain_lockups $cells]
  utl::info FLW 923 "Scan chain $index: $flops flops, $chain_lockups lockup latches"
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
set json [open $::env(RESULTS_DIR)/ste_scan_chains.json w]
puts $json "{\"flops\": $total, \"lockups\": $lockups, \"chains\": \["
set separator ""
foreach entry $manifest {
  lassign $entry index flops chain_lockups cells
  set names [join [lmap c $cells {format "\"%s\"" [string map {\\ \\\\ \" \\\"} $c]}] ", "]
  puts -nonewline $json "$separator  {\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"length\": $flops, \"lockups\": $chain_lockups, \"cells\": \[$names\]}"
  set separator ",\n"
}
puts $json "\n\]}"
close $json

global_connect
utl::info FLW 924 "Scan stitching: $total flops in $chains chains, $lockups lockup latches"
