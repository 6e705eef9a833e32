# ==============================================================================
# cts.tcl : the grade's clock work around the tree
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
  # joined to the register tree afterwards, a planned time ahead. A macro
  # behind its own clock gate is taken off with the gate, at the gate's
  # clock pin.
  set ::sram_clock_pins {}
  set gated 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set entry [$inst findITerm clk]
    foreach iterm [[$entry getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
        set entry [$driver findITerm CLK]
        incr gated
      }
    }
    lappend ::sram_clock_pins [list $inst [$entry getNet] $entry]
    $entry disconnect
  }
  utl::info FLW 921 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net, $gated behind their own clock gate."

  # Clock gates with a late enable
  # A gate sits at the head of its own subtree, so its enable loses that
  # subtree's latency, about 200 ps at the slow corner under 500 registers.
  # A gate whose enable has less slack than that with ideal clocks is copied
  # until each copy drives at most gate_split_loads registers, grouped by
  # place, so that the copies sit near their leaves. After the tree, these
  # copies drive their registers directly and are hung at leaf level. At 16
  # registers a copy, the clock pins of the head entries saw 64 ps of slew
  # at TT, over the 60 ps that sign-off allows, so each copy drives 12.
  set gate_split_slack 200.0
  set gate_split_loads 12
  set ::late_gates {}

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
        # A copy joins the gate's placement group, or the legalizer moves it
        # out of the group's region, up to 50 um from its registers.
        if {[$gate getGroup] ne "NULL"} {
          [$gate getGroup] addInst $twin
        }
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
      lappend ::late_gates [$twin getName]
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

# Each SRAM gets a buffer that taps the tree right at the input of a tree
# cell, and its own clock gate beside its clock pin, so that neither the
# macro's 25 fF pin nor the wire between them slows the tree's own nets. The
# gate is sized up to x5: at x1 it put the macros about 115 ps behind their
# registers at the fast corner.
# The tap climbs the clock path of the SRAM's nearest input register, one
# ungated level at a time from its leaf, and stays at the first level that
# puts the SRAM sram_clock_offset ahead of the mean arrival at the registers
# that drive its inputs (fast corner, early derate). At the fast corner the
# registers' clock-to-output is about 40 ps, and the SRAMs ask 50 ps of hold
# with 8 ps of uncertainty, so 25 ps ahead meets hold with few buffers. A
# level of the tree takes 20 to 40 ps, so a level that overshoots past
# sram_clock_offset_max gives way to the one below it, as long as that one
# is not behind the registers. The SRAMs' typical-only view keeps its 218 ps
# clock-to-output at the slow corner, where the offset grows with the tree,
# and the read path's hold there needs the offset below about 150 ps.
set sram_clock_offset     25.0
set sram_clock_offset_max 55.0
set sram_clock_cell       BUFx8_ASAP7_75t_L
set sram_gate_cell        ICGx5_ASAP7_75t_L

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
  lassign $entry inst root clock
  set name  [$inst getName]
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

  # A macro behind its own gate needs no buffer beside its pin: the gate,
  # at full size, stands there and takes the tap's wire.
  set master [[ord::get_db] findMaster $sram_clock_cell]
  set tap    [odb::dbInst_create $block $master sram_clock_tap_$index]
  set link   [odb::dbNet_create $block sram_clock_link_$index]
  $link setSigType CLOCK
  $tap setPlacementStatus PLACED
  [$tap findITerm Y] connect $link
  set site [buffer_site $inst [$inst findITerm clk]]
  if {[$clock getInst] ne $inst} {
    set gate [$clock getInst]
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
    $gate setLocation {*}$site
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $link
  } else {
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    set net    [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    $buffer setLocation {*}$site
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $link
    $clock connect $net
  }

  # The two top nets of the tree are taken only for a macro that is still
  # behind its registers below them. A tap there passes the whole tree by,
  # and its long wire puts the SRAM further ahead than the estimate shows.
  # The line buffers' gates, whose registers sit on deep leaves, needed it.
  set path [ungated_path $nearest]
  set low  [expr {max([llength $path] - 2, 1)}]
  set best_tap    ""
  set best_offset -1e9
  foreach tree_tap $path {
    if {[lsearch -exact $path $tree_tap] >= $low && $best_offset >= 0} {
      break
    }
    set offset [expr {$mean - [sram_arrival $name $tap $tree_tap]}]
    if {$offset >= $sram_clock_offset && $offset > $sram_clock_offset_max && $best_offset >= 0} {
      break
    }
    set best_offset $offset
    set best_tap    $tree_tap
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
# Late-enable gates at leaf level
# ==============================================================================

# The tree builder puts one or two buffer levels below every gate, so a gate
# clock pin sits 60 to 140 ps ahead of the registers, and an enable from a
# port (egress_ready at 433 ps) loses that much setup. Each copy of a
# late-enable gate drives its 12 registers itself instead, and its clock pin
# moves onto the tree near them (below). A copy whose enable comes from a
# port is tapped for the best balance of setup and hold at its enable, with
# its registers between late_gate_early and late_gate_offset of the mean
# arrival at the clk registers, inside the 30 ps port-register window with
# room for what routing adds: the egress output register may run up to
# 25 ps late by plan. Near the port buffer, the balance alone put them up
# to 39 ps early. Any other copy, whose enable comes from registers with
# room, is tapped to put its registers closest to late_gate_target: at
# 20 ps, the ingest ready register behind one of them came out 26 ps after
# the mean at SS. The enables from registers get a two-level buffer tree
# of their own, which repair leaves alone, since repair strung seven
# inverters on it.
set late_gate_offset 20.0
set late_gate_early  -20.0
set late_gate_target 10.0
set late_gate_cell   ICGx5_ASAP7_75t_SL
set enable_buffer    BUFx6f_ASAP7_75t_SL
set port_enable_cell BUFx16f_ASAP7_75t_SL
set enable_loads     8

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[clock_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# Reference: the mean arrival at every clk register, from which the port
# budgets count
set register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set register_pins [get_full_name $pin] 1
  }
}
estimate_parasitics -placement
set reference [mean_arrival [dict keys $register_pins]]
utl::info FLW 925 [format "Mean clock arrival at %d clk registers: %.1f ps." [dict size $register_pins] $reference]

# Port registers of clk, the late-enable gates' registers aside
set late_sinks {}
foreach name $::late_gates {
  set gate [$block findInst $name]
  foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
    dict set late_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
set port_clock_pins {}
set inputs [lsearch -all -inline -not [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set clock_pin "[get_full_name [get_cells -of_objects $pin]]/CLK"
  if {[dict exists $register_pins $clock_pin] && ![dict exists $late_sinks $clock_pin]} {
    dict set port_clock_pins $clock_pin 1
  }
}
set port_clock_pins [dict keys $port_clock_pins]

# ==============================================================================
# Port branches
# ==============================================================================

# The tree builder spreads the registers over about 50 ps at the slow
# corner, and the port registers at the west and east edges have come out
# up to 33 ps ahead of the mean. The port registers of each leaf net that
# sit more than port_window ahead of the reference move onto a branch of
# their own, one or two buffers below that leaf net, sized to bring their
# mean arrival onto the reference. A buffer level tracks the tree's own
# delay across the corners.
set port_window  6.0
set port_levels  2
set ::branch_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# One buffer between a clock net and some of its sinks, sized to bring the
# mean arrival at the measured pins closest to the target. It stays only if
# it comes closer than the sinks were without it. Returns the offset and the
# new net, or the old offset and an empty string.
proc delay_branch {feed iterms pins reference target name} {
  set block  [ord::get_db_block]
  set before [expr {[mean_arrival $pins] - $reference}]
  set xs [lmap iterm $iterms { lindex [centre_of [$iterm getInst]] 0 }]
  set ys [lmap iterm $iterms { lindex [centre_of [$iterm getInst]] 1 }]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::branch_masters 0]] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  set group [[[lindex $iterms 0] getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }

  set best_master ""
  set best_offset 1e9
  foreach master $::branch_masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $pins] - $reference}]
    if {abs($offset - $target) < abs($best_offset - $target)} {
      set best_master $master
      set best_offset $offset
    }
  }
  if {abs($best_offset - $target) >= abs($before - $target)} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
    estimate_parasitics -placement
    return [list $before ""]
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  return [list $best_offset $branch]
}

set leaves {}
foreach pin $port_clock_pins {
  dict lappend leaves [[[$block findITerm $pin] getNet] getName] $pin
}

set ::branch_index 0
dict for {leaf pins} $leaves {
  set offset [expr {[mean_arrival $pins] - $reference}]
  if {$offset >= -$port_window} {
    continue
  }
  set iterms [lmap pin $pins { $block findITerm $pin }]
  set feed   [$block findNet $leaf]
  set before $offset
  set levels 0
  while {$levels < $port_levels && $offset < -$port_window} {
    lassign [delay_branch $feed $iterms $pins $reference 0.0 port_clock_$::branch_index] offset feed
    incr ::branch_index
    if {$feed eq ""} {
      break
    }
    incr levels
  }
  utl::info FLW 927 [format "%s: %d port registers from %.1f to %.1f ps against the mean, %d buffer levels" \
    $leaf [llength $pins] $before $offset $levels]
}
estimate_parasitics -placement

# Constraints with the built tree
# The late-enable gates are tapped by the slack at their enables, which
# counts from the mean clock arrival only once the constraints are read
# for the built tree.
set ::clock_tree_built 1
set ::env(RCMP_CLOCK_TREE_BUILT) 1
read_sdc $::env(RCMP_SDC_FILE)

# An enable straight from a port's input buffer, egress_ready's, drives its
# gates from that buffer at full size, since a second level cost about 45 ps
# of the 433 ps budget. The buffer moves to the middle of its gates, in
# their placement group, so that the farthest gate is half the column away.
proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL" && [llength [$input getBTerms]]} {
        return $driver
      }
    }
  }
  return ""
}

set enable_nets {}
foreach name $::late_gates {
  dict lappend enable_nets [[[$block findInst $name] findITerm ENA] getNet] [$block findInst $name]
}
set ::port_enable_buffers {}
dict for {net gates} $enable_nets {
  set driver [port_buffer $net]
  if {$driver eq ""} {
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster $port_enable_cell]
  set xs [lmap gate $gates { lindex [centre_of $gate] 0 }]
  set ys [lmap gate $gates { lindex [centre_of $gate] 1 }]
  $driver setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set group [[lindex $gates 0] getGroup]
  if {$group ne "NULL" && [$driver getGroup] eq "NULL"} {
    $group addInst $driver
  }
  lappend ::port_enable_buffers [$driver getName]
  utl::info FLW 928 "[$net getName]: [llength $gates] gates straight from the port buffer [$driver getName]."
}

# Each copy drives its registers itself. Its clock pin goes to one of the
# four lowest ungated nets on the clock paths of the late_gate_neighbours
# nearest ungated port registers, directly or through one buffer of
# late_gate_buffers. Of these, it takes the one with the best balance of
# setup at the slow corner and hold at the fast corner on its enable, among
# those that leave its registers inside the limits above, else the one
# nearest to them. Hold
# counts late_gate_hold_bias less, since sign-off's reference register has
# come out earlier than the flow's at the fast corner, and since routing
# has put these gates' clocks later against their enables than estimated.
# A net whose driver stands more than late_gate_reach away is passed over,
# so that the wire priced before routing stays short: in a first trial
# without that bound, gates on nets four and five levels up came out up to
# 35 ps from their estimate after routing.
set late_gate_hold_bias  12.0

# Gates on a port's enable at 625 ps
# Routed and extracted, these gates came out about 25 ps later against
# their enables than the placement estimate (enable setup +17 to +32 ps,
# hold -25 to -36 ps), and their registers up to 49 ps after the mean at SS
# (runs/speed_02.rst). Each such gate is scored on its predicted routed
# slacks, and its registers are kept earlier, so that routing leaves them
# inside the 30 ps port register window and leaves the enables no hold to
# trim.
set port_gate_drift  25.0
set port_gate_offset 0.0
set port_gate_early  -30.0
set port_gate_levels 6
set port_gate_reach  60.0
set late_gate_reach      35.0
set late_gate_neighbours 3
set late_gate_buffers    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Distance in um from a point to the driver of a net
proc net_reach {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre_of [$iterm getInst]] driver_x driver_y
      return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    }
  }
  return 0.0
}

set ungated_clock_pins [lmap pin $port_clock_pins { $block findITerm $pin }]
set master [[ord::get_db] findMaster $late_gate_cell]
foreach name $::late_gates {
  set gate  [$block findInst $name]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [clock_sinks $gated]

  # Registers straight on the gate
  set buffers [clock_buffers $gated]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $gate swapMaster $master
  set pins [lmap iterm $sinks { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]

  # Tree nets on the clock paths of the nearest ungated port registers
  # A gate on a port's enable looks further up the tree, since its
  # registers must come early.
  set from_port [expr {[port_buffer [[$gate findITerm ENA] getNet]] ne ""}]
  set levels [expr {$from_port ? $port_gate_levels : 4}]
  set reach  [expr {$from_port ? $port_gate_reach : $late_gate_reach}]
  lassign [centre_of $gate] gate_x gate_y
  set distances {}
  foreach iterm $ungated_clock_pins {
    lassign [centre_of [$iterm getInst]] x y
    lappend distances [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $iterm]
  }
  set tree_nets {}
  foreach entry [lrange [lsort -real -index 0 $distances] 0 [expr {$late_gate_neighbours - 1}]] {
    set level 0
    foreach tree_tap [lrange [ungated_path [lindex $entry 1]] 0 [expr {$levels - 1}]] {
      set tree_net [lindex $tree_tap 0]
      if {($level == 0 || [net_reach $tree_net $gate_x $gate_y] <= $reach)
          && [lsearch -exact $tree_nets $tree_net] < 0} {
        lappend tree_nets $tree_net
      }
      incr level
    }
  }

  # A buffer beside the gate, for the candidates that use one
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $late_gate_buffers 0]] late_gate_clock_${::branch_index}_buffer]
  set branch [odb::dbNet_create $block late_gate_clock_$::branch_index]
  incr ::branch_index
  $branch setSigType CLOCK
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  if {[$gate getGroup] ne "NULL"} {
    [$gate getGroup] addInst $buffer
  }
  [$buffer findITerm Y] connect $branch

  set clock_pin [$gate findITerm CLK]
  set enable    [get_pins $name/ENA]
  set from_port [expr {[port_buffer [[$gate findITerm ENA] getNet]] ne ""}]
  set drift       [expr {$from_port ? $port_gate_drift : 0.0}]
  set upper_limit [expr {$from_port ? $port_gate_offset : $late_gate_offset}]
  set lower_limit [expr {$from_port ? $port_gate_early : $late_gate_early}]
  set best    ""
  set nearest_limits ""
  foreach tree_net $tree_nets {
    [$buffer findITerm A] connect $tree_net
    foreach cell [concat direct $late_gate_buffers] {
      $clock_pin disconnect
      if {$cell eq "direct"} {
        $clock_pin connect $tree_net
      } else {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        $clock_pin connect $branch
      }
      estimate_parasitics -placement
      set offset [expr {[mean_arrival $pins] - $reference}]
      set setup  [get_property $enable slack_max]
      set hold   [expr {[get_property $enable slack_min] - $late_gate_hold_bias}]
      set score  [expr {$from_port ? min($setup + $drift, $hold - $drift) : -abs($offset - $late_gate_target)}]
      set candidate [list $score $offset $setup $hold $tree_net $cell]
      set outside [expr {max($offset - $upper_limit, $lower_limit - $offset, 0.0)}]
      if {$nearest_limits eq "" || $outside < [lindex $nearest_limits 0]} {
        set nearest_limits [list $outside $candidate]
      }
      if {$offset <= $upper_limit && $offset >= $lower_limit
          && ($best eq "" || $score > [lindex $best 0])} {
        set best $candidate
      }
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    set best [lindex $nearest_limits 1]
  }
  lassign $best score offset setup hold tree_net cell
  $clock_pin disconnect
  if {$cell eq "direct"} {
    $clock_pin connect $tree_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
    set source [$tree_net getName]
  } else {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    [$buffer findITerm A] connect $tree_net
    $clock_pin connect $branch
    set source "[$tree_net getName] through $cell"
  }
  estimate_parasitics -placement
  set level [expr {$offset <= $upper_limit && $offset >= $lower_limit ? "" : ", outside the limits"}]
  utl::info FLW 926 [format "%s: %d registers, %.1f ps after the mean from %s, enable setup %.1f ps, hold %.1f ps%s" \
    $name [llength $sinks] $offset $source $setup [expr {$hold + $late_gate_hold_bias}] $level]
}

# Enable trees
# The other late enables, from registers, get a tree of their own.
set enable_nets {}
foreach name $::late_gates {
  dict lappend enable_nets [[[$block findInst $name] findITerm ENA] getNet] [$block findInst $name]
}
set master [[ord::get_db] findMaster $enable_buffer]
set index 0
dict for {net gates} $enable_nets {
  if {[port_buffer $net] ne ""} {
    continue
  }
  set entries [lmap gate $gates { list [$gate findITerm ENA] {*}[centre_of $gate] }]
  foreach group [split_by_place $entries $enable_loads] {
    set buffer [odb::dbInst_create $block $master late_enable_buffer_$index]
    set branch [odb::dbNet_create $block late_enable_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach entry $group {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $branch
    }
    set xs [lmap entry $group { lindex $entry 1 }]
    set ys [lmap entry $group { lindex $entry 2 }]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement

# ==============================================================================
# Leaf buffers beside their registers
# ==============================================================================

# The tree builder's buffers join no placement group, and the legalizer
# keeps cells outside a group out of its region. The leaf buffers of the
# egress head entries, whose registers all stand in the egress output
# region, were left at its north and south ends, up to 80 um from their
# registers, and their clock pins saw 87 ps of slew at TT (limit 60). A
# buffer behind a clock gate whose registers all share one group joins
# that group at its registers' centre. Every other cell is locked while the
# legalizer finds each buffer a free site: in earlier trials, moving such
# buffers into the group at the tree stage moved the gates and registers
# that share the region, and the egress gate taps, judged on the old
# places, lost up to 24 ps of hold on egress_ready. The region is about a
# third full, so the sites are near. Buffers on ungated paths stay where
# they are, since the egress gates are tapped from those paths; moved
# before the taps, they left the taps' hold 7 ps worse after routing.
proc gated_buffer {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc group_leaf_buffers {} {
  set block [ord::get_db_block]
  set moved {}
  set buffers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set groups {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set group [$inst getGroup]
      lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
      lassign [centre_of $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set groups [lsort -unique $groups]
    if {$driver eq "" || [llength $groups] != 1 || [lindex $groups 0] eq ""
        || [$driver getGroup] ne "NULL" || ![string match BUF* [[$driver getMaster] getName]]
        || ![gated_buffer $driver]} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - ([$box xMax] - [$box xMin]) / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - ([$box yMax] - [$box yMin]) / 2.0)}]
    lappend moved [list $driver [$block findGroup [lindex $groups 0]] $x $y]
  }
  if {[llength $moved] == 0} {
    return 0
  }
  foreach entry $moved {
    lassign $entry driver group x y
    $group addInst $driver
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    dict set buffers [$driver getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $buffers [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return [llength $moved]
}

utl::info FLW 929 "[group_leaf_buffers] gated leaf buffers joined their registers' placement group."
estimate_parasitics -placement

# ==============================================================================
# Constraints and repair with the built tree
# ==============================================================================

# Port budgets follow the mean clock arrival once the tree stands.
set ::clock_tree_built 1
set ::env(RCMP_CLOCK_TREE_BUILT) 1
read_sdc $::env(RCMP_SDC_FILE)

# Input hold guard band
# Sign-off picks its own reference register for the port budgets, the one
# nearest the mean arrival at three corners, and its early arrival at the
# fast corner has come out up to 16 ps before the flow's choice. Input hold
# is repaired against a second minimum input delay 15 ps below the budget's.
# It stays in the flow's own constraints, and sign-off reads the SDC as
# written.
# At 625 ps each ps of hold at FF costs about 2.5 ps of setup at SS on the
# input paths, which hold buffers take. The guard is therefore the
# measured distance between the flow's reference register and the mean
# arrival at FF, which sign-off's FF reference stands at, plus 3 ps.
set guarded_inputs [get_ports {ingest_valid ingest_data* ingest_tag* ingest_line* egress_ready}]
set reference_words [at_mean_arrival clk]
set reference_pin   [lindex $reference_words end]
set fast_arrivals   [dict get [::clock_arrival::sinks clk] fast]
set fast_mean       [::clock_arrival::mean $fast_arrivals]
set fast_reference  ""
dict for {pin latency} $fast_arrivals {
  if {[get_full_name $pin] eq [get_full_name $reference_pin]} {
    set fast_reference $latency
  }
}
if {$fast_reference eq ""} {
  utl::error FLW 932 "Reference [get_full_name $reference_pin] has no arrival at FF."
}
set input_guard     [expr {max($fast_reference - $fast_mean, 0.0) + 3.0}]
utl::info FLW 931 [format "Reference %s: %+.1f ps from the mean at FF, input hold guard %.1f ps." \
  [get_full_name $reference_pin] [expr {$fast_reference - $fast_mean}] $input_guard]
set_input_delay {*}$reference_words -min -add_delay [expr {-$input_guard}] $guarded_inputs

estimate_parasitics -placement
set late_enable_cells [concat [get_cells -quiet late_enable_buffer_*] [get_cells -quiet $::port_enable_buffers]]
set_dont_touch $late_enable_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $late_enable_cells]]
repair_timing_helper

# The port's own enable buffer stays untouched through routing and the ECO
# stage, since a resize to BUFx12f left 90 ps of slew at the gates.
set leaf_enable_cells [get_cells -quiet late_enable_buffer_*]
if {[llength $leaf_enable_cells]} {
  unset_dont_touch $leaf_enable_cells
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
