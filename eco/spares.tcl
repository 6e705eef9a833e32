# ==============================================================================
# spares.tcl : spare cell groups for later metal-only fixes
# ==============================================================================

# Cells of one group
# The logic is LVT, as are the cells that the flow adds itself. The flops
# and the clock gate are the design's own register and gate cells, so that
# a fix which uses them times like the registers around it. The kit has no
# two-input mux, so AO22 stands in for one. The TIEHI output stays open, as
# a constant one for a later fix.
set ::spare_cells {
  inverter_0   INVx2_ASAP7_75t_L
  inverter_1   INVx2_ASAP7_75t_L
  buffer_0     BUFx2_ASAP7_75t_L
  buffer_1     BUFx4_ASAP7_75t_L
  nand         NAND2x1_ASAP7_75t_L
  nor          NOR2x1_ASAP7_75t_L
  aoi          AOI21x1_ASAP7_75t_L
  oai          OAI21x1_ASAP7_75t_L
  ao22         AO22x1_ASAP7_75t_L
  flop_0       SDFHx1_ASAP7_75t_R
  flop_1       SDFHx1_ASAP7_75t_R
  clock_gate   ICGx1_ASAP7_75t_R
  tie_low      TIELOx1_ASAP7_75t_L
  tie_high     TIEHIx1_ASAP7_75t_L
}

# Share of the standard-cell area, and the distance in um from any row site
# to its nearest group (along the wires, x plus y)
set ::spare_area_share 0.01
set ::spare_reach      40.0

# ==============================================================================
# Spots
# ==============================================================================

# Centres of a grid of about pitch um in each region, kept where a row has
# room for a group. A soft placement blockage (the line buffers' pin
# channel) takes one spot at its centre only, since the pin wires fill its
# tracks. Boxes are {x1 y1 x2 y2} in um.
proc spare_spots {regions rows soft_blockages pitch} {
  set margin 2.0
  set spots {}
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    set columns [expr {max(1, round(($x2 - $x1) / $pitch))}]
    set lines   [expr {max(1, round(($y2 - $y1) / $pitch))}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set line 0} {$line < $lines} {incr line} {
        set x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}]
        set y [expr {$y1 + ($line + 0.5) * ($y2 - $y1) / $lines}]
        set blocked 0
        foreach box $soft_blockages {
          lassign $box bx1 by1 bx2 by2
          if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
            set blocked 1
          }
        }
        if {!$blocked && [spare_in_rows $rows $x $y $margin]} {
          lappend spots [list $x $y]
        }
      }
    }
  }
  foreach box $soft_blockages {
    lassign $box bx1 by1 bx2 by2
    set x [expr {($bx1 + $bx2) / 2}]
    set y [expr {($by1 + $by2) / 2}]
    if {[spare_in_rows $rows $x $y $margin]} {
      lappend spots [list $x $y]
    }
  }
  return $spots
}

proc spare_in_rows {rows x y margin} {
  foreach row $rows {
    lassign $row rx1 ry1 rx2 ry2
    if {$y >= $ry1 && $y < $ry2 && $x - $margin >= $rx1 && $x + $margin <= $rx2} {
      return 1
    }
  }
  return 0
}

# A database box in um
proc spare_box {box dbu} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }
}

# ==============================================================================
# Groups
# ==============================================================================

proc place_spare_groups {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [spare_box [$block getCoreArea] $dbu] core_left core_bottom core_right core_top

  # Group count from the standard-cell area
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set group_area 0.0
  foreach {suffix cell} $::spare_cells {
    set master [$db findMaster $cell]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set count [expr {max(1, round($::spare_area_share * $cell_area / $group_area))}]

  # Regions from the bank rows
  # West strip up to the bank field, spine between the two bank rows, east
  # region from the bank field to the core's east edge
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      lappend banks [spare_box [$inst getBBox] $dbu]
    }
  }
  set core_middle  [expr {($core_bottom + $core_top) / 2}]
  set field_left   [tcl::mathfunc::min {*}[lmap box $banks { lindex $box 0 }]]
  set field_right  [tcl::mathfunc::max {*}[lmap box $banks { lindex $box 2 }]]
  set spine_bottom $core_bottom
  set spine_top    $core_top
  foreach box $banks {
    lassign $box x1 y1 x2 y2
    if {($y1 + $y2) / 2 < $core_middle} {
      set spine_bottom [expr {max($spine_bottom, $y2)}]
    } else {
      set spine_top [expr {min($spine_top, $y1)}]
    }
  }
  set regions [list \
    [list $core_left   $core_bottom  $field_left  $core_top] \
    [list $field_left  $spine_bottom $field_right $spine_top] \
    [list $field_right $core_bottom  $core_right  $core_top]]

  # Rows and soft blockages
  set rows {}
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [spare_box [$row getBBox] $dbu] x1 y1 x2 y2
    lappend rows [list $x1 $y1 $x2 $y2]
    set row_area [expr {$row_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set soft_blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft_blockages [spare_box [$blockage getBBox] $dbu]
    }
  }

  # Spots
  # The pitch starts where the groups would share the row area evenly, and
  # shrinks until the grid holds the group count, since the macros take
  # some of the grid's points.
  set pitch [expr {sqrt($row_area / $count)}]
  while {[llength [set spots [spare_spots $regions $rows $soft_blockages $pitch]]] < $count} {
    set pitch [expr {$pitch * 0.98}]
  }
  set spots [lsort -real -index 1 $spots]
  set spots [lsort -real -index 0 $spots]

  # Fill under the spots
  # Only where a caller has left fill in place: it is removed within 4 um of
  # each spot, so that the group has free sites there.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [spare_box [$inst getBBox] $dbu] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    foreach spot $spots {
      if {abs($x - [lindex $spot 0]) < 4.0 && abs($y - [lindex $spot 1]) < 4.0} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  # Placement regions
  # The placer keeps other cells out of a region's box, so a group whose
  # spot lies in one (the egress output register's) joins the region's own
  # group.
  set placement_regions {}
  foreach region_group [$block getGroups] {
    set region [$region_group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend placement_regions [list {*}[spare_box $box $dbu] $region_group]
    }
  }

  # Cells and tie nets
  # Every input, clock pins too, is tied low. The routed clock nets keep
  # their loads, wires and balance as signed off, and no spare clock pin
  # toggles; a fix that uses a flop or the gate moves its clock pin onto a
  # nearby leaf net in metal.
  set spares {}
  set group 0
  foreach spot $spots {
    lassign $spot x y
    set members {}
    foreach {suffix cell} $::spare_cells {
      set master [$db findMaster $cell]
      set inst   [odb::dbInst_create $block $master spare_${group}_$suffix]
      $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend members $inst
    }
    lappend spares {*}$members

    foreach entry $placement_regions {
      lassign $entry x1 y1 x2 y2 region_group
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        foreach inst $members {
          $region_group addInst $inst
        }
      }
    }

    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [[$block findInst spare_${group}_tie_low] findITerm L] connect $tie_net
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $tie_net
        }
      }
    }
    incr group
  }
  global_connect

  # Legal sites
  # Only the spares move. Every other placed cell is locked around the
  # placement and set back to PLACED after it.
  foreach inst $spares {
    set moving([$inst getName]) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists moving([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Spares held
  # The clock tree is already built, so the flops can be held as well. A
  # step that builds a tree again must release them first, or it stops on
  # them.
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*]

  # Reach
  # Each group stands at the centre of its cells. Every fourth row is
  # sampled every micron.
  set centres {}
  for {set group 0} {$group < [llength $spots]} {incr group} {
    set xs {}
    set ys {}
    foreach {suffix cell} $::spare_cells {
      lassign [spare_box [[$block findInst spare_${group}_$suffix] getBBox] $dbu] x1 y1 x2 y2
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
    lappend centres [list \
      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
  set worst 0.0
  set worst_straight 0.0
  set worst_site {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {round(($y1 - $core_bottom) / $row_height) % 4} {
      continue
    }
    set y [expr {($y1 + $y2) / 2}]
    for {set x $x1} {$x <= $x2} {set x [expr {$x + 1.0}]} {
      set nearest  Inf
      set straight Inf
      foreach centre $centres {
        lassign $centre cx cy
        set nearest  [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        set straight [expr {min($straight, hypot($x - $cx, $y - $cy))}]
      }
      set worst_straight [expr {max($worst_straight, $straight)}]
      if {$nearest > $worst} {
        set worst $nearest
        set worst_site [list $x $y]
      }
    }
  }

  utl::info FLW 960 [format "Spare cells: %d groups of %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells." \
    [llength $spots] [expr {[llength $::spare_cells] / 2}] [expr {[llength $spots] * $group_area}] \
    [expr {100.0 * [llength $spots] * $group_area / $cell_area}] $cell_area]
  utl::info FLW 961 [format "Spare cells: farthest row site %.1f um from its nearest group (x plus y), at %.1f %.1f um; %.1f um in a straight line at most." \
    $worst {*}$worst_site $worst_straight]
  if {$worst > $::spare_reach} {
    utl::warn FLW 962 [format "Spare cells: a row site lies %.1f um from its nearest group, over %.0f um." $worst $::spare_reach]
  }
}
