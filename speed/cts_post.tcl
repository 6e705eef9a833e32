# ==============================================================================
# cts_post.tcl : the releases' work after the tree, then the spare cells
# ==============================================================================

# The flow sources this file after the tree, in the session that sourced
# flow/cts.tcl before it. The releases' second pass of flow/cts.tcl hangs
# the SRAMs on the tree, reads the constraints for the built tree and
# repairs timing. The spare-cell groups of release 1.2 (eco/spares.tcl)
# then go in: after the tree, since the tree builder stops on a held spare
# flop, and before global routing, so that their tie nets are routed with
# the rest. The spares move onto legal sites with every other cell locked.
source $::env(RCMP_CTS_TCL)

source $::env(RCMP_SPARES_TCL)
place_spare_groups
