# ==============================================================================
# config.mk : flow settings of the 1.6 GHz grade of rcmp on ASAP7
# ==============================================================================

# The releases' settings (flow/config.mk) with the grade's changes. Hooks
# that the grade runs as the releases do are read from flow/; those that it
# needs in another form stand in speed/.
SPEED_HOME                           := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR                          := $(abspath $(SPEED_HOME)/..)
FLOW_DIR                             := $(PROJECT_DIR)/flow
BUILD_DIR                            ?= $(PROJECT_DIR)/build/speed

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME                   = rcmp
export DESIGN_NICKNAME               = rcmp
export PLATFORM                      = asap7

# ==============================================================================
# Libraries and corners
# ==============================================================================

# LVT comes first, so the cells that the flow adds itself (ties, hold
# buffers, taps and fill) are LVT.
export ASAP7_USE_VT                  = LVT RVT SLVT
export CORNER                        = WC

MACRO_NAMES                          = fakeram7_256x32 fakeram7_64x256 fakeram7_64x28
MACRO_LEFS                           = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS                           = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS               = $(MACRO_LEFS)
export ADDITIONAL_LIBS               = $(MACRO_LIBS)

# The macros have a typical view only, so both corners read the same one.
export CORNERS                       = slow fast
export SLOW_LIB_FILES                = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES                = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# M8 and M9 carry only power and have no resistance in the platform's
# values, which stops the flow's power-grid analysis.
export LAYER_PARASITICS_FILE         = $(FLOW_DIR)/layer_rc.tcl

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_NETLIST_FILES           = $(BUILD_DIR)/synth/rcmp.v
export SDC_FILE                      = $(BUILD_DIR)/synth/rcmp.sdc

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline of about 2:1 with the bank rows flush with the core's top and
# bottom rows
export DIE_AREA                      = 0 0 316 156.06
export CORE_AREA                     = 2.16 2.16 313.84 153.90

# West strip up to the bank rows, and the gap between the bank rows and the
# line buffers
export RCMP_WEST_STRIP               = 22.08
export RCMP_LINEBUF_GAP              = 8.0

export MACRO_PLACEMENT_TCL           = $(FLOW_DIR)/macro_place.tcl
export IO_CONSTRAINTS                = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/scan_swap.tcl

# Rows end 1 um short of a macro's sides and 2 um short of its top and
# bottom. Row pieces narrower than 14 um get no tap, so they are removed.
export MACRO_ROWS_HALO_X             = 1
export MACRO_ROWS_HALO_Y             = 2
export TAPCELL_TCL                   = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                       = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M7

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# The egress output register is held beside its pins.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/port_regions.tcl

# Scan chains are stitched by location after global placement.
export POST_GLOBAL_PLACE_TCL         = $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
export SCAN_CHAINS_FILE              = $(BUILD_DIR)/scan/chains.txt

# ==============================================================================
# Timing repair
# ==============================================================================

# Hold inside the block reads a few ps worse in flat timing at the top.
export HOLD_SLACK_MARGIN             = 10
export TNS_END_PERCENT               = 100

# ==============================================================================
# Reports
# ==============================================================================

export SKIP_REPORT_METRICS           = 1

# ==============================================================================
# Clock tree
# ==============================================================================

# The hook takes the SRAM clock pins off the net and splits clock gates with
# a late enable before the tree, and after it hangs the SRAMs on the tree
# ahead of their registers, reads the constraints again for the built tree
# and repairs timing, so the flow's own repair there is skipped.
export PRE_CTS_TCL                   = $(SPEED_HOME)/cts.tcl
export POST_CTS_TCL                  = $(SPEED_HOME)/cts_post.tcl
export RCMP_CTS_TCL                  = $(SPEED_HOME)/cts.tcl

# Spare-cell groups as release 1.2 places them, for later metal-only fixes,
# put in after the tree by speed/cts_post.tcl
export RCMP_SPARES_TCL               = $(PROJECT_DIR)/eco/spares.tcl
export SKIP_CTS_REPAIR_TIMING        = 1
export RCMP_SDC_FILE                 = $(BUILD_DIR)/synth/rcmp.sdc

# LVT buffers only, under a wide root
export CTS_ARGS                      = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                       -root_buf BUFx16f_ASAP7_75t_L $(CTS_TOOL_ARGS)

# ==============================================================================
# Routing
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_DIR)/global_route.tcl

# Timing repair on the extracted routed design, ahead of filler cells
export POST_DETAIL_ROUTE_TCL         = $(ECO_TCL)
