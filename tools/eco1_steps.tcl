# ==============================================================================
# eco1_steps.tcl : P&R tool steps of the ECO 1 layout script
# ==============================================================================

# eco/eco1.tcl calls these where it needs the P&R tool's own commands and
# options, which OpenROAD lacks.

# Extraction while the edited nets are still open. Their wires are kept out
# of the result by the caller, so the faults only warn here.
proc eco_extract_open {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
}

# Repair of the new logic. It comes from synthesis without wires and misses
# by far at first, so repair may spend area freely on it: laypnr's price of
# period is raised, and its effort, both kept in the design and set back to
# the tool's defaults afterwards.
proc eco_repair_new_logic {setup_margin hold_margin} {
  set_opt_config -area_per_period 30 -effort high
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set_opt_config -area_per_period 1.2 -effort normal
}

# Markers left by detailed routing are mended, and the route goes on from
# its wires while any remain, a few times at most. Returns what is left.
proc eco_close_route {drc_report rounds} {
  set left [finish_route]
  for {set round 1} {$left > 0 && $round < $rounds} {incr round} {
    detailed_route -output_drc $drc_report -verbose 1
    set left [finish_route]
  }
  return $left
}

# Repair on extracted wires, which routes each round again and undoes a
# round that makes things worse
proc eco_repair_routed {setup_margin hold_margin} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
