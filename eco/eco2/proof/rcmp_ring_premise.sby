# ============================================================================
# rcmp_ring_premise.sby : clear transfer premise on the ring unit
# ============================================================================

[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 40
multiclock on
timeout 1800

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top rcmp_ring --top rcmp_reset_sync rcmp_ring_premise.sv rcmp_ring.sv rcmp_ring_node.sv rcmp_mirror.sv rcmp_status.sv rcmp_sync.sv rcmp_reset_sync.sv
read -formal rcmp_ring_formal.sv
prep -top rcmp_ring_formal

[files]
rcmp_ring_formal.sv
rcmp_ring_premise.sv
rtl/rcmp_ring.sv
rtl/rcmp_ring_node.sv
rtl/rcmp_mirror.sv
rtl/rcmp_status.sv
rtl/rcmp_sync.sv
rtl/rcmp_reset_sync.sv
