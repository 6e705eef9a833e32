# ==============================================================================
# layer_rc.tcl : wire resistance and capacitance by layer
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Power-only layers
# Resistance from the extraction rules, so that power-grid analysis runs.
# No signal is routed there, so M7's capacitance stands in.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
