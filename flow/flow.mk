# ==============================================================================
# flow.mk : synthesis, floorplan, placement, clock tree and routing
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

include $(PROJECT_DIR)/tools/tools.mk

BUILD_DIR   ?= $(PROJECT_DIR)/build/rcmp
RESULTS     := $(BUILD_DIR)/results
STAMPS      := $(BUILD_DIR)/stamps
SYNTH_DIR   := $(BUILD_DIR)/synth

LANES       ?= 16
RTL_FILES   ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
RCMP_SDC    ?= $(PROJECT_DIR)/sdc/rcmp_func.sdc
NUM_CORES   ?= 8

.PHONY: synth floorplan place cts route final picture route-picture def timing clock-report FORCE
FORCE:

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on a change of content, not of time.
define write_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(1))'; cat $(2); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Slack at both corners after a stage, from the stage's own database
define slack_summary
	@$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/timing_summary.tcl RUN_LOG_NAME_STEM=$(1)_slack \
	  TIMING_STAGE=$(1) > /dev/null
	@grep '^stage\|^slow \|^fast ' $(BUILD_DIR)/logs/$(1)_slack.log
endef

SYNTH_INPUTS     = $(RTL_FILES) $(RCMP_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
FLOORPLAN_INPUTS = $(SYNTH_DIR)/rcmp.v $(SYNTH_DIR)/rcmp.sdc $(FLOW_DIR)/config.mk $(FLOW_DIR)/layer_rc.tcl \
                   $(FLOW_DIR)/macro_place.tcl $(FLOW_DIR)/pins.tcl \
                   $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/tapcell.tcl $(FLOW_DIR)/pdn.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
CTS_INPUTS       = $(STAMPS)/place $(FLOW_DIR)/cts.tcl $(TOOLS_DIR)/tools.mk
ROUTE_INPUTS     = $(STAMPS)/cts $(FLOW_DIR)/global_route.tcl
FINAL_INPUTS     = $(STAMPS)/route

$(STAMPS)/synth: FORCE
	$(call write_stamp,$(LANES) $(RTL_FILES),$(SYNTH_INPUTS))

$(STAMPS)/floorplan: $(SYNTH_DIR)/rcmp.v FORCE
	$(call write_stamp,$(FLOW_DONT_USE),$(FLOORPLAN_INPUTS))

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_stamp,,$(PLACE_INPUTS))

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call write_stamp,,$(CTS_INPUTS))

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	$(call write_stamp,,$(ROUTE_INPUTS))

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call write_stamp,,$(FINAL_INPUTS))

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(SYNTH_DIR)/rcmp.v

$(SYNTH_DIR)/rcmp.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	cp $(RCMP_SDC) $(SYNTH_DIR)/rcmp.sdc
	$(SYNTHESIZE) $@ $(SYNTH_DIR)/rcmp.sdc $(LANES) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# ==============================================================================
# Floorplan and placement
# ==============================================================================

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# change it. Scan flops and clock gates stay free for sizing, except the DC
# clock gates, whose enable needs 20 to 30 ps more setup than the others.
FLOW_DONT_USE = DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  BUILD_DIR=$(BUILD_DIR) \
  WORK_HOME=$(BUILD_DIR) \
  RESULTS_DIR=$(RESULTS) \
  LOG_DIR=$(BUILD_DIR)/logs \
  REPORTS_DIR=$(BUILD_DIR)/reports \
  OBJECTS_DIR=$(BUILD_DIR)/objects \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# The netlist enters the flow as it is: the flow's own synthesis step is
# replaced by a copy, and its database step reads the copy.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/rcmp.v $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/rcmp.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place
	$(call slack_summary,3_place)

# ==============================================================================
# Clock tree and routing
# ==============================================================================

ROUTE_DIR = $(BUILD_DIR)/route
FINAL_DIR = $(BUILD_DIR)/final

cts: $(RESULTS)/4_cts.odb
route: $(ROUTE_DIR)/final.def
final: $(ROUTE_DIR)/final.def $(FINAL_DIR)/rcmp.gds

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts
	$(call slack_summary,4_cts)

# Global routing, its repairs and antenna repair, detailed routing and
# filler cells. The global routes are timed before detailed routing.
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-5_1_grt
	$(call slack_summary,5_1_grt)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call slack_summary,5_route)

# Sign-off reads the routed design as DEF.
$(ROUTE_DIR)/final.def: $(RESULTS)/5_route.odb
	@mkdir -p $(ROUTE_DIR)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=5_write_def \
	  DEF_STAGE=5_route DEF_FILE=$@ > /dev/null

# Final report, netlist and the GDS merge
$(FINAL_DIR)/rcmp.gds: $(STAMPS)/final
	@mkdir -p $(FINAL_DIR)
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.gds $@

# ==============================================================================
# Views and reports
# ==============================================================================

PLACE_DIR = $(BUILD_DIR)/place

# DEF for pictures and early sign-off
def: $(PLACE_DIR)/rcmp.def

$(PLACE_DIR)/rcmp.def: $(RESULTS)/3_place.odb
	@mkdir -p $(PLACE_DIR)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=3_write_def DEF_FILE=$@

picture: $(PLACE_DIR)/layout.png

$(PLACE_DIR)/layout.png: $(PLACE_DIR)/rcmp.def
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	  OPENROAD_EXE=$(OPENROAD) DEF_FILE=$< IMAGE_FILE=$@

# Slack and worst paths of a stage, by default the placed design
TIMING_STAGE ?= 3_place

timing:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/timing_summary.tcl RUN_LOG_NAME_STEM=$(TIMING_STAGE)_timing \
	  TIMING_STAGE=$(TIMING_STAGE)

# Picture of the routed design
route-picture: $(ROUTE_DIR)/layout.png

$(ROUTE_DIR)/layout.png: $(ROUTE_DIR)/final.def
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=5_picture \
	  OPENROAD_EXE=$(OPENROAD) DEF_FILE=$< IMAGE_FILE=$@

# Skew, insertion and SRAM offsets of the routed design
clock-report: $(FINAL_DIR)/rcmp.gds
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report \
	  TIMING_STAGE=6_final
