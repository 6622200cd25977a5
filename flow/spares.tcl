# ============================================================================
# spares.tcl : spare cell groups for metal ECOs
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# The kit has no 2:1 mux, so AO22 with one of the inverters stands in.
set group_cells {
  inv0   INVx1_ASAP7_75t_L
  inv1   INVx1_ASAP7_75t_L
  nand0  NAND2x1_ASAP7_75t_L
  nand1  NAND2x1_ASAP7_75t_L
  nor0   NOR2x1_ASAP7_75t_L
  nor1   NOR2x1_ASAP7_75t_L
  buf0   BUFx2_ASAP7_75t_L
  ao0    AO22x1_ASAP7_75t_L
  dff0   DFFHQNx1_ASAP7_75t_L
}
set tie_master  [$db findMaster TIELOx1_ASAP7_75t_L]
set spare_share 0.005
if {$tie_master eq "NULL"} {
  utl::error FLW 953 "Tie cell TIELOx1_ASAP7_75t_L is not in the libraries"
}

set group_width 0
foreach {role name} $group_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "Spare master $name is not in the libraries"
  }
  set masters($role) $master
  incr group_width [$master getWidth]
}
incr group_width [$tie_master getWidth]

# ----------------------------------------------------------------------------
# Number of groups
# ----------------------------------------------------------------------------
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}
set spares_per_group [expr {[llength $group_cells] / 2}]
set groups [expr {max(1, round($spare_share * $logic_cells / $spares_per_group))}]

# ----------------------------------------------------------------------------
# Group spots
# ----------------------------------------------------------------------------
# Spots lie on a square grid over the core, and each group's box keeps clear
# of every macro with its halo and of every hard placement blockage.
set core   [$block getCoreArea]
set halo   [expr {round(2.0 * $dbu)}]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_spot {x y width height keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + 2 * $height} {
      return 0
    }
  }
  return 1
}

set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {sqrt(double($core_width) * $core_height / $groups)}]
while {1} {
  set spots {}
  set columns [expr {int($core_width / $pitch)}]
  set rows    [expr {int($core_height / $pitch)}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + round(($i + 0.5) * $core_width / $columns) - $group_width / 2}]
      set y [expr {[$core yMin] + round(($j + 0.5) * $core_height / $rows)}]
      if {[clear_spot $x $y $group_width $height $keepouts]} {
        lappend spots [list $x $y]
      }
    }
  }
  if {[llength $spots] >= $groups || $pitch < $group_width} {
    break
  }
  set pitch [expr {$pitch * 0.95}]
}
if {[llength $spots] < $groups} {
  utl::error FLW 951 "Only [llength $spots] clear spots for $groups spare groups"
}

# Extra spots are dropped evenly along the grid.
set chosen {}
for {set k 0} {$k < $groups} {incr k} {
  lappend chosen [lindex $spots [expr {$k * [llength $spots] / $groups}]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Spare flops are clocked from clk like the logic around them, so they become
# sinks of the tree and a metal ECO only has to reach D and QN. They carry no
# dont_touch, because the tree builder stops on one (ODB-0370).
set clock [[$block findBTerm clk] getNet]
set row_origin [[lindex [$block getRows] 0] getOrigin]

array set counts {}
set held  {}
set group 0
foreach spot $chosen {
  lassign $spot x y
  set y [expr {[lindex $row_origin 1] + (($y - [lindex $row_origin 1]) / $height) * $height}]

  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set x [expr {$x + [$tie_master getWidth]}]

  foreach {role name} $group_cells {
    set inst [odb::dbInst_create $block $masters($role) "spare_${group}_$role"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock
      } else {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match "dff*" $role]} {
      lappend held $inst
    }
    set x [expr {$x + [$masters($role) getWidth]}]
    incr counts($name)
  }
  lappend held $tie $low
  incr group
}

# Supplies go first, because global_connect skips a dont_touch cell and an
# iterm cannot join a dont_touch net.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
utl::info FLW 952 "Spare cells: $group groups for $logic_cells logic cells, [join [lmap name [lsort [array names counts]] {format "%s %d" $name $counts($name)}] {, }]"
