# ==============================================================================
# timing_summary.tcl : slow-corner slack of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup is set by the slow corner, so the figures over both corners are its.
puts "worst setup slack"
report_worst_slack -max -digits 1
puts "total negative setup slack"
report_tns -max -digits 1

# Worst setup paths over all groups
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 1
