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

.PHONY: synth floorplan place cts route final picture route-picture def timing clock-report scan-enable scan-enable-fault \
        bank-latency pin-order handoff-tables handoff handoff-check FORCE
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
PLACE_INPUTS     = $(STAMPS)/floorplan $(FLOW_DIR)/port_regions.tcl $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
CTS_INPUTS       = $(STAMPS)/place $(FLOW_DIR)/cts.tcl $(TOOLS_DIR)/tools.mk
ROUTE_INPUTS     = $(STAMPS)/cts $(FLOW_DIR)/global_route.tcl $(TOOLS_DIR)/eco.tcl
FINAL_INPUTS     = $(STAMPS)/route

$(STAMPS)/synth: FORCE
	$(call write_stamp,$(LANES) $(patsubst $(PROJECT_DIR)/%,%,$(RTL_FILES)),$(SYNTH_INPUTS))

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

# Skew, insertion and SRAM offsets of the routed design, and the port
# registers' window around their mean arrival
clock-report: $(FINAL_DIR)/rcmp.gds
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report \
	  TIMING_STAGE=6_final

# scan_en's paths in shift mode, with the tree's insertion and slack
scan-enable: $(FINAL_DIR)/rcmp.gds
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_enable_report.tcl RUN_LOG_NAME_STEM=6_scan_enable \
	  TIMING_STAGE=6_final SHIFT_SDC=$(PROJECT_DIR)/sdc/rcmp_shift.sdc LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

# The same report on constraints that hold scan_en high in shift must fail.
SCAN_ENABLE_FAULT = $(BUILD_DIR)/objects/scan_enable_fault

scan-enable-fault: $(FINAL_DIR)/rcmp.gds
	rm -rf $(SCAN_ENABLE_FAULT) && mkdir -p $(SCAN_ENABLE_FAULT)
	{ cat $(PROJECT_DIR)/sdc/rcmp_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
	  > $(SCAN_ENABLE_FAULT)/rcmp_shift.sdc
	if $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_enable_report.tcl RUN_LOG_NAME_STEM=6_scan_enable_fault \
	  TIMING_STAGE=6_final SHIFT_SDC=$(SCAN_ENABLE_FAULT)/rcmp_shift.sdc \
	  SCAN_ENABLE_FILE=$(SCAN_ENABLE_FAULT)/scan_enable.rst > $(SCAN_ENABLE_FAULT)/run.log 2>&1; then \
	  echo "scan-enable-fault: the report passed with scan_en held constant"; exit 1; \
	fi
	grep 'scan enable report: FAIL' $(SCAN_ENABLE_FAULT)/run.log

# ==============================================================================
# Hand-off tables
# ==============================================================================

# The tables name the commit whose layout they come from. Make has brought
# the layout up to date with the work tree before they are written, so that
# is the checked-out commit, and a work tree with changes outside the
# tables themselves is named as such.
ifndef LAYOUT_COMMIT
LAYOUT_COMMIT := $(or $(shell git -C $(PROJECT_DIR) rev-parse --short=7 HEAD 2> /dev/null),unknown)$(if $(shell git -C $(PROJECT_DIR) \
  status --porcelain --untracked-files=no -- . ':!doc/pin_order.rst' ':!doc/bank_latency.rst' 2> /dev/null), \
  with changes in the work tree)
endif

BANK_LATENCY_TABLE = $(BUILD_DIR)/reports/bank_latency.rst
PIN_ORDER_TABLE    = $(BUILD_DIR)/reports/pin_order.rst

# Write and read cycles of every bank beside its worst slack
bank-latency: $(FINAL_DIR)/rcmp.gds
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/bank_latency.tcl RUN_LOG_NAME_STEM=6_bank_latency \
	  TIMING_STAGE=6_final BANK_LATENCY_FILE=$(BANK_LATENCY_TABLE) LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

# Pin order along each edge of the routed DEF
pin-order: $(FINAL_DIR)/rcmp.gds
	@mkdir -p $(dir $(PIN_ORDER_TABLE))
	python3 $(PROJECT_DIR)/scripts/pin_order.py $(RESULTS)/6_final.def --out $(PIN_ORDER_TABLE) \
	  --layout-commit '$(LAYOUT_COMMIT)'

# Both tables written again into doc/, to be committed with the layout
handoff-tables: bank-latency pin-order
	cp $(PIN_ORDER_TABLE) $(BANK_LATENCY_TABLE) $(PROJECT_DIR)/doc/

# ==============================================================================
# Hand-off views
# ==============================================================================

HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_NEW     = $(HANDOFF_DIR).new
HANDOFF_WORK    = $(BUILD_DIR)/objects/handoff
HANDOFF_CORNERS = SS FF
HANDOFF_MODES   = func shift
HANDOFF_PAIRS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEWS   = rcmp.gds rcmp.lef rcmp.v rcmp_physical.v \
                  $(foreach corner,$(HANDOFF_CORNERS),rcmp_$(corner).spef rcmp_$(corner).lib) \
                  $(foreach pair,$(HANDOFF_PAIRS),rcmp_$(pair).sdc) \
                  pin_order.rst bank_latency.rst chains.txt
HANDOFF_RUN     = $(ORFS) run HANDOFF_CORNERS='$(HANDOFF_CORNERS)' LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

# One session of the flow's tool: $(call handoff_session,SCRIPT,FOLDER,NAME,VARIABLES)
handoff_session = $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_DIR)/$(1) HANDOFF_DIR=$(2) RUN_LOG_NAME_STEM=6_handoff_$(3) $(4) \
  > /dev/null || { tail -20 $(BUILD_DIR)/logs/6_handoff_$(3).log; exit 1; }

# Every view of a folder read back in fresh sessions and compared with the
# counts and port slacks that the writing sessions took from the routed
# database. The SRAM cells of the GDS are empty, since the kit's SRAMs have
# no layout.
define handoff_readback
	@cd $(1) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	rm -f $(HANDOFF_WORK)/readback_*.txt
	$(call handoff_session,handoff_check.tcl,$(1),check_abstract,HANDOFF_CHECK=abstract)
	$(call handoff_session,handoff_check.tcl,$(1),check_netlist,HANDOFF_CHECK=netlist)
	$(call handoff_session,handoff_check.tcl,$(1),check_physical,HANDOFF_CHECK=physical)
	for pair in $(HANDOFF_PAIRS); do \
	  $(call handoff_session,handoff_check.tcl,$(1),check_$$pair,HANDOFF_CHECK=constraints \
	    HANDOFF_MODE=$${pair%_*} HANDOFF_CORNER=$${pair#*_}); \
	done
	python3 $(PROJECT_DIR)/scripts/gds_check.py $(1)/rcmp.gds --def $(RESULTS)/6_final.def \
	  --allow-empty 'fakeram7_.*' > $(HANDOFF_WORK)/readback_gds.txt \
	  || { cat $(HANDOFF_WORK)/readback_gds.txt; exit 1; }
	@cat $(HANDOFF_WORK)/readback_*.txt
endef

# The views are collected in a folder of their own, which replaces the last
# hand-off only once every view has been read back. Each corner's timing
# model is written in a session of its own, since with several corners
# loaded the fast model takes the slow clock-to-output.
handoff: $(FINAL_DIR)/rcmp.gds bank-latency pin-order
	rm -rf $(HANDOFF_NEW) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_NEW) $(HANDOFF_WORK)
	cp $(FINAL_DIR)/rcmp.gds $(HANDOFF_NEW)/rcmp.gds
	cp $(PIN_ORDER_TABLE) $(BANK_LATENCY_TABLE) $(BUILD_DIR)/scan/chains.txt $(HANDOFF_NEW)
	$(call handoff_session,handoff.tcl,$(HANDOFF_NEW),views,HANDOFF_STEP=views)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,handoff.tcl,$(HANDOFF_NEW),model_$$corner,HANDOFF_STEP=model \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(PROJECT_DIR)/sdc/rcmp_func.sdc); \
	done
	for pair in $(HANDOFF_PAIRS); do \
	  for step in constraints resolve; do \
	    $(call handoff_session,handoff.tcl,$(HANDOFF_NEW),$${step}_$$pair,HANDOFF_STEP=$$step \
	      HANDOFF_MODE=$${pair%_*} HANDOFF_CORNER=$${pair#*_} HANDOFF_SDC=$(PROJECT_DIR)/sdc/rcmp_$${pair%_*}.sdc); \
	  done; \
	done
	$(call handoff_readback,$(HANDOFF_NEW))
	python3 $(PROJECT_DIR)/scripts/handoff_readme.py $(HANDOFF_NEW) --commit '$(LAYOUT_COMMIT)' \
	  --views $(HANDOFF_VIEWS) --readback $(HANDOFF_WORK)/readback_*.txt
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_NEW) $(HANDOFF_DIR)
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS) README.txt

# The last hand-off read back again, as delivered
handoff-check:
	$(call handoff_readback,$(HANDOFF_DIR))
