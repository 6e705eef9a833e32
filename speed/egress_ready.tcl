# ==============================================================================
# egress_ready.tcl : egress_ready arrival that the pop meets
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  puts "egress_ready: FAIL $message"
  exit 1
}

foreach file [list $::env(CLASS_ODB) $::env(CLASS_SPEF) $::env(CLASS_SDC)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

read_db $::env(CLASS_ODB)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLASS_SPEF)
}

# Worst setup slack from egress_ready at the slow corner, with the budget
# given; the constraints are read again for each budget.
proc ready_slack {budget} {
  set ::env(RCMP_EGRESS_READY_DELAY) $budget
  set ::clock_tree_built 1
  read_sdc $::env(CLASS_SDC)
  set_propagated_clock [all_clocks]
  set paths [find_timing_paths -path_delay max -corner slow -from [get_ports egress_ready] -group_path_count 1]
  if {![llength $paths]} {
    fail "no timed path from egress_ready"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Grade's budget and the 1.5 GHz budget
lassign [ready_slack 406] slack_406 end_406
lassign [ready_slack 433] slack_433 end_433

set report [open $::env(EGRESS_READY_REPORT) w]
puts $report "egress_ready at SS, timed on the routed database with its extracted wires:"
puts $report ""
puts $report [format "* input delay of 406 ps, the grade's budget: slack %+.1f ps at %s" $slack_406 $end_406]
puts $report [format "* input delay of 433 ps, the 1.5 GHz budget: slack %+.1f ps at %s" $slack_433 $end_433]
puts $report [format "* latest arrival that the egress output gates meet: %.1f ps after the" [expr {406 + $slack_406}]]
puts $report "  mean clock arrival at the registers"
close $report
