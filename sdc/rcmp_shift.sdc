# ============================================================================
# rcmp_shift.sdc : scan shift mode constraints of rcmp
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# ps and fF throughout, as the ASAP7 libraries give them
set clk_period      10000
set ring_clk_period 10000

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock tree state
# The flow runs with ideal clocks until the tree is built, and then sets
# RCMP_CLOCK_TREE_BUILT=1 (or clock_tree_built itself) before it reads this
# file again, so that the port budgets follow the built tree.
if {[info exists ::env(RCMP_CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(RCMP_CLOCK_TREE_BUILT)
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Port environment and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set clk_outside      [at_mean_arrival clk]
set ring_clk_outside [at_mean_arrival ring_clk]

# Every port keeps 30% of its clock's period outside.
set clk_budget      [expr {0.3 * $clk_period}]
set ring_clk_budget [expr {0.3 * $ring_clk_period}]

# ============================================================================
# clk: ingest, egress and descriptor
# ============================================================================

set clk_inputs  [get_ports {ingest_valid ingest_data* ingest_tag* ingest_line* egress_ready}]
set clk_outputs [get_ports {ingest_ready egress_valid egress_data* egress_last desc_valid desc_data*}]

set_input_delay  {*}$clk_outside -max $clk_budget $clk_inputs
set_input_delay  {*}$clk_outside -min 0           $clk_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0           $clk_outputs

# ============================================================================
# clk and ring_clk: scan chains, south edge
# ============================================================================

# Chains 0 to 14 hold clk flops and chain 15 the ring_clk flops.
set clk_scan_inputs       [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs      [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_clk_scan_inputs  [get_ports {scan_in[15]}]
set ring_clk_scan_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$clk_outside      -max $clk_budget      $clk_scan_inputs
set_input_delay  {*}$clk_outside      -min 0                $clk_scan_inputs
set_output_delay {*}$clk_outside      -max $clk_budget      $clk_scan_outputs
set_output_delay {*}$clk_outside      -min 0                $clk_scan_outputs
set_input_delay  {*}$ring_clk_outside -max $ring_clk_budget $ring_clk_scan_inputs
set_input_delay  {*}$ring_clk_outside -min 0                $ring_clk_scan_inputs
set_output_delay {*}$ring_clk_outside -max $ring_clk_budget $ring_clk_scan_outputs
set_output_delay {*}$ring_clk_outside -min 0                $ring_clk_scan_outputs

# scan_en reaches the scan flops and clock gates of both clocks. It keeps
# the budget of the clk ports, and its paths to the ring_clk flops are timed
# across the two clocks, which shift mode runs from one edge.
set_input_delay  {*}$clk_outside -max $clk_budget [get_ports scan_en]
set_input_delay  {*}$clk_outside -min 0           [get_ports scan_en]

# ============================================================================
# ring_clk: register ring, north edge
# ============================================================================

set ring_inputs  [get_ports {ring_in_valid ring_in_start ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data*}]

set_input_delay  {*}$ring_clk_outside -max $ring_clk_budget $ring_inputs
set_input_delay  {*}$ring_clk_outside -min 0                $ring_inputs
set_output_delay {*}$ring_clk_outside -max $ring_clk_budget $ring_outputs
set_output_delay {*}$ring_clk_outside -min 0                $ring_outputs

# ============================================================================
# Resets
# ============================================================================

# rst_n is asserted asynchronously and sampled by the first flop of the
# clk reset synchroniser, so only its wire is bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous pin has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted asynchronously and sampled by the first flop of the
# ring_clk reset synchroniser, so only its wire is bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous pin has no hold relation to the clock.
set_false_path -hold -from [get_ports ring_rst_n]

# ============================================================================
# ring_clk to clk: mirrors
# ============================================================================

set config_request_first     [get_pins u_ring.u_config_mirror.u_request_sync.first*/D]
set config_data_capture      [get_pins u_ring.u_config_mirror.receive_data*/D]
set status_acknowledge_first [get_pins u_ring.u_status_mirror.u_acknowledge_sync.first*/D]

# The configuration request enters the first flop of a two-flop
# synchroniser, so only its wire is bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $config_request_first
# The clocks are unrelated, so the synchroniser has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to $config_request_first

# The configuration is held while request or acknowledge is high and is
# captured only after the synchronised request, so its wire is bounded to
# one clk period, less than the synchroniser's two clk periods.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $config_data_capture
# The held data is stable around every capture edge, so it has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to $config_data_capture

# The status acknowledge enters the first flop of a two-flop synchroniser,
# so only its wire is bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $status_acknowledge_first
# The clocks are unrelated, so the synchroniser has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to $status_acknowledge_first

# ============================================================================
# clk to ring_clk: mirrors
# ============================================================================

set status_request_first     [get_pins u_ring.u_status_mirror.u_request_sync.first*/D]
set status_data_capture      [get_pins u_ring.u_status_mirror.receive_data*/D]
set config_acknowledge_first [get_pins u_ring.u_config_mirror.u_acknowledge_sync.first*/D]

# The status request enters the first flop of a two-flop synchroniser, so
# only its wire is bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $status_request_first
# The clocks are unrelated, so the synchroniser has no hold relation.
set_false_path -hold -from [get_clocks clk] -to $status_request_first

# The status is held while request or acknowledge is high and is captured
# only after the synchronised request, so its wire is bounded to one clk
# period, less than the synchroniser's two ring_clk periods.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $status_data_capture
# The held data is stable around every capture edge, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to $status_data_capture

# The configuration acknowledge enters the first flop of a two-flop
# synchroniser, so only its wire is bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $config_acknowledge_first
# The clocks are unrelated, so the synchroniser has no hold relation.
set_false_path -hold -from [get_clocks clk] -to $config_acknowledge_first
