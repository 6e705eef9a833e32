# ==============================================================================
# eco1.sdc : crossing constraints of the registers that ECO 1 adds
# ==============================================================================

# Read after the start design's own constraints, once the new registers
# stand. The mirrors follow the rules of the func constraints.
set clk_period [get_property [get_clocks clk] period]

# ==============================================================================
# ring_clk to clk: clear mirror
# ==============================================================================

set clear_request_first [get_pins u_ring.u_clear_mirror.u_request_sync.first*/D]
set clear_data_capture  [get_pins u_ring.u_clear_mirror.receive_data*/D]

# The clear request enters the first flop of a two-flop synchroniser, so
# only its wire is bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $clear_request_first
set_false_path -hold -from [get_clocks ring_clk] -to $clear_request_first

# The clear word is held while request or acknowledge is high and is
# captured only after the synchronised request.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $clear_data_capture
set_false_path -hold -from [get_clocks ring_clk] -to $clear_data_capture

# ==============================================================================
# clk to ring_clk: clear acknowledge and the wider status bundle
# ==============================================================================

set clear_acknowledge_first [get_pins u_ring.u_clear_mirror.u_acknowledge_sync.first*/D]
set status_data_capture     [get_pins u_ring.u_status_mirror.receive_data*/D]

set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $clear_acknowledge_first
set_false_path -hold -from [get_clocks clk] -to $clear_acknowledge_first

# The status bundle gained twelve bits, which the same rule covers.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $status_data_capture
set_false_path -hold -from [get_clocks clk] -to $status_data_capture
