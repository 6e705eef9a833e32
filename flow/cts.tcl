# ==============================================================================
# cts.tcl : SRAM clock offset, constraints and repair around the tree
# ==============================================================================

# The flow sources this file before the tree and again after it, in one
# session. The first pass leaves the list of SRAM clock pins behind, which
# tells the second pass apart.
set block [ord::get_db_block]

# ==============================================================================
# Before the tree
# ==============================================================================

if {![info exists ::sram_clock_pins]} {

  # Clock wires are priced on M5, where the trunks run.
  set_wire_rc -clock -layer M5

  # SRAM clock pins
  # Left on the tree, the macros would be balanced against the registers and
  # every SRAM input would need hold buffers. They are taken off here and
  # joined to the register tree afterwards, a planned time ahead.
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      lappend ::sram_clock_pins [list $inst [$iterm getNet]]
      $iterm disconnect
    }
  }
  utl::info FLW 921 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net."

  # Clock gates with a late enable
  # A gate sits at the head of its own subtree, so its enable loses that
  # subtree's latency, about 200 ps at the slow corner under 500 registers.
  # A gate whose enable has less slack than that with ideal clocks is copied
  # until each copy drives at most gate_split_loads registers, grouped by
  # place, so that the copies sit near their leaves.
  set gate_split_slack 200.0
  set gate_split_loads 64

  proc split_by_place {entries size} {
    if {[llength $entries] <= $size} {
      return [list $entries]
    }
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
    set groups [expr {([llength $sorted] + $size - 1) / $size}]
    set cut    [expr {[llength $sorted] * ($groups / 2) / $groups}]
    concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] \
           [split_by_place [lrange $sorted $cut end] $size]
  }

  estimate_parasitics -placement
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not [$gated getITerms] [$gate findITerm GCLK]]
    set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    if {[llength $loads] <= $gate_split_loads || $slack >= $gate_split_slack} {
      continue
    }
    set entries {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend entries [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # The gate keeps the first group and its copies take the others, each
    # at its group's centre.
    set groups [split_by_place $entries $gate_split_loads]
    set copy 0
    foreach group $groups {
      if {$copy == 0} {
        set twin $gate
      } else {
        set twin [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
        set net  [odb::dbNet_create $block "[$gated getName]_copy$copy"]
        foreach pin {CLK ENA SE} {
          [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$twin findITerm GCLK] connect $net
        foreach entry $group {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      set xs [lmap entry $group { lindex $entry 1 }]
      set ys [lmap entry $group { lindex $entry 2 }]
      $twin setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $twin setPlacementStatus PLACED
      incr copy
    }
    utl::info FLW 924 [format "%s: enable slack %.1f ps, %d registers, split into %d gates." \
      [$gate getName] $slack [llength $loads] [llength $groups]]
  }
  global_connect
  detailed_placement
  return
}

# ==============================================================================
# SRAM clocks on the register tree
# ==============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM gets two clock buffers of its own: one beside its clock pin, and
# one that taps the tree right at the input of a tree cell, so that neither
# the macro's 25 fF pin nor the wire between them slows the tree's own nets.
# The tap climbs the clock path of the SRAM's nearest input register, one
# ungated level at a time from its leaf, and stays at the first level that
# puts the SRAM sram_clock_offset ahead of the mean arrival at the registers
# that drive its inputs (fast corner, early derate). At the fast corner the
# registers' clock-to-output is about 40 ps, and the SRAMs ask 50 ps of hold
# with 8 ps of uncertainty, so 25 ps ahead meets hold with few buffers. A
# level of the tree takes 20 to 40 ps, and the offset can overshoot by that
# much, which the write path's 460 ps to the SRAM can spare.
set sram_clock_offset 25.0
set sram_clock_cell   BUFx8_ASAP7_75t_L

proc inside {box x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]}
}

# Place for the buffer: 3 um out from the pin, or where that falls in a pin
# channel, at the channel's end toward the middle of the core
proc buffer_site {inst pin} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [$inst getBBox]
  set pin_box [$pin getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set x [expr {$x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? $x - 3.0 : $x + 3.0}]
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[inside $area $x $y]} {
      set y [expr {$y > $middle ? [$area yMin] / double($dbu) - 2.0 : [$area yMax] / double($dbu) + 2.0}]
    }
  }
  list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# Ungated nets on a register's clock path, from the leaf up, each with the
# tree cell that the path enters from it
proc ungated_path {clock_pin} {
  set found {}
  set iterm $clock_pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend found [list $net [$iterm getInst]]
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set found {}
      set iterm [$driver findITerm CLK]
    } else {
      set iterm [$driver findITerm A]
    }
  }
  return $found
}

# SRAM arrival with the tap on a tree net, beside the tree cell it feeds
proc sram_arrival {name tap tree_tap} {
  lassign $tree_tap tree_net cell
  $tap setLocation [[$cell getBBox] xMin] [[$cell getBBox] yMin]
  [$tap findITerm A] connect $tree_net
  estimate_parasitics -placement
  set arrival [get_property [get_pins $name/clk] arrival_min_rise]
  [$tap findITerm A] disconnect
  return $arrival
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  set name  [$inst getName]
  set clock [$inst findITerm clk]
  lassign [centre_of $inst] macro_x macro_y

  # Registers that drive the SRAM's inputs, and the nearest of them
  set inputs   [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set arrivals {}
  set nearest  ""
  set least    1e12
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![regexp {^(.*)/CLK$} [get_full_name $pin] -> register]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_min_rise]
    set register_inst [$block findInst $register]
    lassign [centre_of $register_inst] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $least} {
      set nearest [$register_inst findITerm CLK]
      set least   $distance
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set master [[ord::get_db] findMaster $sram_clock_cell]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set tap    [odb::dbInst_create $block $master sram_clock_tap_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  set link   [odb::dbNet_create $block sram_clock_tap_$index]
  $net setSigType CLOCK
  $link setSigType CLOCK
  $buffer setLocation {*}[buffer_site $inst $clock]
  $buffer setPlacementStatus PLACED
  $tap setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $link
  [$tap findITerm Y] connect $link
  $clock connect $net

  set best_offset -1e9
  set best_tap    ""
  foreach tree_tap [ungated_path $nearest] {
    set offset [expr {$mean - [sram_arrival $name $tap $tree_tap]}]
    if {$offset > $best_offset} {
      set best_offset $offset
      set best_tap    $tree_tap
    }
    if {$offset >= $sram_clock_offset} {
      break
    }
  }
  lassign $best_tap tree_net cell
  $tap setLocation [[$cell getBBox] xMin] [[$cell getBBox] yMin]
  [$tap findITerm A] connect $tree_net
  utl::info FLW 923 [format "%s from %s: %.1f ps ahead of its registers (fast corner)" \
    $name [$tree_net getName] $best_offset]
  incr index
}
global_connect
detailed_placement

# ==============================================================================
# Constraints and repair with the built tree
# ==============================================================================

# Port budgets follow the mean clock arrival once the tree stands.
set ::clock_tree_built 1
set ::env(RCMP_CLOCK_TREE_BUILT) 1
read_sdc $::env(RCMP_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
