# ==============================================================================
# eco.tcl : timing repair on the routed design
# ==============================================================================

# The flow sources this after detailed routing, ahead of filler cells. The
# P&R tool's own command repairs setup, hold and limits on extracted wires,
# routes each round again and undoes a round that makes things worse. A
# round that gains little is kept too, since the last misses are a few ps
# on the egress gate enables. The SDC's guard band on input hold stays in
# force here.
set eco_setup_margin 5.0
set eco_hold_margin  2.0

set_propagated_clock [all_clocks]
repair_routed_timing \
  -setup_margin $eco_setup_margin \
  -hold_margin  $eco_hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -more_rounds \
  -all_gains

# Slack after the repair, from the last extraction
foreach corner {slow fast} {
  foreach side {max min} {
    set worst [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$worst ne ""} {
      utl::info FLW 940 [format "ECO %s %s: worst slack %.1f ps" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_property $worst slack]]
    }
  }
}

# ==============================================================================
# Egress enable trim
# ==============================================================================

# egress_ready reaches the 44 egress output gates straight from its port
# buffer, and each gate's clock tap is chosen before routing on estimated
# wires. After routing, the taps put these gates' hold at the fast corner
# between -10 and +18 ps in this flow's timing (which keeps a 15 ps guard
# band on input hold), while their setup at the slow corner had 13 to 44 ps.
# The gates nearest the port buffer get the enable first; their taps, held
# to keep their registers within 20 ps of the mean clock, can't come early
# enough, and the balance the taps aimed at moves by up to 15 ps with the
# routed wires.
# Here, on extracted wires, a gate whose enable hold falls below
# trim_hold_target gets a buffer of its own in front of its enable, the one
# of trim_cells that best balances hold against setup above
# trim_setup_floor. A buffer's delay is taken from the difference it makes
# with estimated wires, added to the extracted slack. Its wire is routed
# here, and it and the enable net stay untouched from then on.
set trim_hold_target 0.0
set trim_setup_floor 10.0
set trim_cells       {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}

proc enable_slack {pin} {
  set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
  set hold  [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  list [get_property $setup slack] [get_property $hold slack]
}

# Gates whose enable net is driven by a buffer on an input port
proc port_enable_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm ENA] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL" && [llength [$input getBTerms]]} {
          lappend gates [$inst getName]
        }
      }
    }
  }
  return $gates
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set trims {}
foreach name [port_enable_gates] {
  lassign [enable_slack [get_pins $name/ENA]] setup hold
  if {$hold < $trim_hold_target} {
    lappend trims [list $name $setup $hold]
  }
}
utl::info FLW 941 "[llength $trims] egress enables below the hold target on extracted wires."

if {[llength $trims]} {
  global_route -start_incremental
  estimate_parasitics -placement
  set added {}
  set enable_nets {}
  set index 0
  foreach entry $trims {
    lassign $entry name setup hold
    set gate   [$block findInst $name]
    set enable [[$gate findITerm ENA] getNet]
    lappend enable_nets [$enable getName]
    lassign [enable_slack [get_pins $name/ENA]] setup_estimate hold_estimate
    $enable setDoNotTouch 0
    set box [$gate getBBox]
    set buffer [insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [get_pins $name/ENA] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name enable_trim_$index -net_name enable_trim_$index]
    set buffer [$block findInst [get_full_name $buffer]]
    # Balance without the buffer, then with each cell
    set best_score [expr {min($setup - $trim_setup_floor, $hold - $trim_hold_target)}]
    set best [list "" $setup $hold]
    foreach cell $trim_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      lassign [enable_slack [get_pins $name/ENA]] setup_with hold_with
      set new_setup [expr {$setup + $setup_with - $setup_estimate}]
      set new_hold  [expr {$hold + $hold_with - $hold_estimate}]
      set score [expr {min($new_setup - $trim_setup_floor, $new_hold - $trim_hold_target)}]
      if {$score > $best_score} {
        set best_score $score
        set best [list $cell $new_setup $new_hold]
      }
    }
    lassign $best cell new_setup new_hold
    if {$cell eq ""} {
      # No cell balances better: the enable goes back onto its net.
      set net [[$buffer findITerm Y] getNet]
      [$gate findITerm ENA] disconnect
      [$gate findITerm ENA] connect $enable
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      utl::info FLW 942 [format "%s: enable setup %.1f ps, hold %.1f ps, left as it is" $name $setup $hold]
      estimate_parasitics -placement
    } else {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      lappend added $buffer
      utl::info FLW 942 [format "%s: enable setup %.1f ps, hold %.1f ps; with %s about %.1f and %.1f ps" \
        $name $setup $hold $cell $new_setup $new_hold]
    }
    $enable setDoNotTouch 1
    incr index
  }

  # Only the new buffers move onto legal sites.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $added {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
  global_route -end_incremental
  detailed_route -first_nets [lsort -unique $enable_nets]
}
