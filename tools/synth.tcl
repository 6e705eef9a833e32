# ============================================================================
# synth.tcl : gatesyn synthesis of rcmp for ASAP7
# ============================================================================

# Arguments: netlist, constraints, LANES, RTL files
lassign $argv netlist sdc lanes
set sources [lrange $argv 3 end]
set report_dir [file dirname $netlist]

# Threads and inner stages for the equivalence check
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# Slow corner libraries
# The first file sets the time unit (ps), so the macros come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and the x1p and xp sizes crowd the routing.
# Every register has to land on DFFHQNx1-3, which the floorplan swaps for
# SDFHx1-3: scan flops would otherwise serve as enable flops with their scan
# mux in use, and negative-edge flops, latches and the set/reset flop have no
# scan twin. Clock gates come only from the RTL.
set_dont_use {
  DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
}

# Registers as written
# Names and polarity of every register stay as in the RTL, for the RTL
# checks and the scan chains.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The egress FIFO is a register array above the default memory limit.
set_memory_limit 16384

read_rtl -top rcmp -parameter LANES=$lanes $sources
# The constraints source the sign-off helper for the port budgets.
read_sdc -read_dir /opt/signoff $sdc

# The stages guide the equivalence checker and leave the netlist unchanged.
if {[info exists ::env(SYNTH_STAGES_DIR)]} {
  synthesize -stages $::env(SYNTH_STAGES_DIR)
} else {
  synthesize
}
report_results
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
write_netlist -flat $netlist
