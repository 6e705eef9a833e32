# ==============================================================================
# start_netlist.tcl : netlist of the routed start design
# ==============================================================================

read_db $::env(ECO_START_ODB)
write_verilog $::env(NETLIST_FILE)
