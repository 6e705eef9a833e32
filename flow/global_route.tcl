# ==============================================================================
# global_route.tcl : routing capacity held back by layer
# ==============================================================================

# The SRAMs cover M1 to M4, so over the line-buffer block M6 is the only
# horizontal layer, and the wires of the 2,000 pins in the block's channel
# leave it lengthwise on M3, M5 and M7. The platform holds back a quarter of
# every layer. Here the upper layers, which reach no cell pin, are held back
# far less, and M2 to M4 keep 10 to 15% for pin access. Detailed routing
# has closed with these settings without a violation.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.10
