# ==============================================================================
# eco2_steps.tcl : P&R tool steps of the ECO 2 layout script
# ==============================================================================

# eco/eco2/eco2.tcl calls these where it needs the P&R tool's own commands,
# which OpenROAD lacks.

# The rerouted nets keep to a range of layers, such as M2-M4.
proc eco2_lower_layers {nets layers} {
  set_net_routing -layers $layers [get_nets [lmap net $nets {string map {[ \\[ ] \\]} [$net getName]}]]
}

# Markers left by detailed routing are mended, and the route goes on from
# its wires while any remain, a few times at most. Returns what is left.
proc eco2_close_route {drc_report rounds} {
  set left [finish_route]
  for {set round 1} {$left > 0 && $round < $rounds} {incr round} {
    detailed_route -output_drc $drc_report -verbose 1
    set left [finish_route]
  }
  return $left
}

# Extraction that timing reads at once
proc eco2_extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# The router's check of the wires as they stand, which routes nothing.
# Returns the count of violations.
proc eco2_check_route {drc_report} {
  detailed_route -check_only -output_drc $drc_report -verbose 1
  detailed_route_num_drvs
}
