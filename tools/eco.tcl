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
