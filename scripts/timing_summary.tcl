# ==============================================================================
# timing_summary.tcl : setup and hold slack of a flow stage
# ==============================================================================

# TIMING_STAGE names the database (3_place, 4_cts, 5_1_grt, 5_route or
# 6_final); its parasitics are estimated from placement or global routes, or
# extracted once the design is routed.
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

switch -glob $stage {
  3_* {
    estimate_parasitics -placement
  }
  4_* {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  5_1_* {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  default {
    set_propagated_clock [all_clocks]
    # Timing sees extracted wires only through SPEF, read for each corner.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stage.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
  }
}

# ==============================================================================
# Summary by corner
# ==============================================================================

# Worst slack, met or not, and the total over the failing endpoints
proc slack_summary {corner side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  format "WNS %7.1f  TNS %9.1f  failing %5d" $worst $total [llength $paths]
}

puts "stage $stage"
foreach corner {slow fast} {
  puts "$corner setup: [slack_summary $corner max]   hold: [slack_summary $corner min]"
}
report_check_types -max_slew -max_capacitance -violators

# ==============================================================================
# Worst paths
# ==============================================================================

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 2 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1
