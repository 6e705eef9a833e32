# ==============================================================================
# eco1.mk : sources, synthesis and layout of ECO 1
# ==============================================================================

ECO_PATCHES  = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO_DIR      = $(PROJECT_DIR)/build/eco1
ECO_SRC      = $(ECO_DIR)/src
ECO_SYNTH    = $(ECO_DIR)/synth
ECO_STAMPS   = $(ECO_DIR)/stamps
ECO_RTL      = $(patsubst $(PROJECT_DIR)/%,$(ECO_SRC)/%,$(RTL_FILES))
ECO_SDC      = $(ECO_SRC)/sdc/rcmp_func.sdc

.PHONY: eco-src eco-synth eco-start-def eco-diff eco

# ==============================================================================
# Patched sources
# ==============================================================================

# The frozen sources are copied and the patches applied in name order, so
# that rtl/, tb/, model/, tests/ and sdc/ stay as release 1.1 has them.
eco-src: $(ECO_STAMPS)/src

$(ECO_STAMPS)/src.inputs: FORCE
	$(call write_stamp,,$(ECO_PATCHES) $(wildcard $(addprefix $(PROJECT_DIR)/,rtl/* tb/*.sv tb/*/* model/*.py tests/*.py tests/*.sv tests/cases/*/* sdc/*)))

$(ECO_STAMPS)/src: $(ECO_STAMPS)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(PROJECT_DIR) && cp -r rtl tb model tests sdc $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

eco-synth: $(ECO_SYNTH)/rcmp.v

$(ECO_STAMPS)/synth: $(ECO_STAMPS)/src FORCE
	$(call write_stamp,$(LANES),$(ECO_RTL) $(ECO_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk)

$(ECO_SYNTH)/rcmp.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_SYNTH)
	cp $(ECO_SDC) $(ECO_SYNTH)/rcmp.sdc
	$(SYNTHESIZE) $@ $(ECO_SYNTH)/rcmp.sdc $(LANES) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH)/synth.log

# ==============================================================================
# Start of the ECO
# ==============================================================================

# Release 1.1's routed design and its netlist. The database of another
# build can stand in through ECO_START_ODB and ECO_START_SDC, and its
# synthesized netlist through ECO_BASE_NETLIST.
ECO_START_ODB    ?= $(RESULTS)/5_route.odb
ECO_START_SDC    ?= $(RESULTS)/5_route.sdc
ECO_BASE_NETLIST ?= $(SYNTH_DIR)/rcmp.v

ECO_RESULTS = $(ECO_DIR)/results
ECO_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  BUILD_DIR=$(BUILD_DIR) \
  WORK_HOME=$(ECO_DIR) \
  RESULTS_DIR=$(ECO_RESULTS) \
  LOG_DIR=$(ECO_DIR)/logs \
  REPORTS_DIR=$(ECO_DIR)/reports \
  OBJECTS_DIR=$(ECO_DIR)/objects \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Start DEF for the frozen check
eco-start-def: $(ECO_DIR)/start/rcmp.def

$(ECO_DIR)/start/rcmp.def: $(ECO_START_ODB)
	@mkdir -p $(dir $@)
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=eco1_start_def \
	  DEF_STAGE=$(basename $(notdir $<)) RESULTS_DIR=$(dir $<) DEF_FILE=$@ > /dev/null

$(ECO_DIR)/start/rcmp.v: $(ECO_START_ODB)
	@mkdir -p $(dir $@)
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/start_netlist.tcl RUN_LOG_NAME_STEM=eco1_start_netlist \
	  ECO_START_ODB=$< NETLIST_FILE=$@ > /dev/null

# ==============================================================================
# Patch of the changed cones
# ==============================================================================

# Registers whose fan-in cone differs between the release netlist and the
# new one, with the new cells that build the changed cones on the nets that
# the routed design already has
ECO_DIFF_DIR = $(ECO_DIR)/diff

eco-diff: $(ECO_DIFF_DIR)/patch.txt

$(ECO_DIFF_DIR)/patch.txt: $(ECO_BASE_NETLIST) $(ECO_SYNTH)/rcmp.v $(ECO_DIR)/start/rcmp.v $(PROJECT_DIR)/scripts/eco_diff.py
	@mkdir -p $(dir $@)
	python3 $(PROJECT_DIR)/scripts/eco_diff.py $(ECO_BASE_NETLIST) $(ECO_SYNTH)/rcmp.v \
	  --layout $(ECO_DIR)/start/rcmp.v --patch $@.new --report $(ECO_DIFF_DIR)/report.txt
	mv $@.new $@
	@sed -n '/^endpoints/,/^new registers/p' $(ECO_DIFF_DIR)/report.txt

# ==============================================================================
# Layout of the patch
# ==============================================================================

# The patch goes into the routed design, which is routed again where it
# changed. The constraints are the start design's, with those of the new
# crossings added.
eco: $(ECO_DIR)/route/final.def

$(ECO_DIR)/route/final.def: $(ECO_DIFF_DIR)/patch.txt $(ECO_START_ODB) $(PROJECT_DIR)/eco/eco1.tcl \
                            $(PROJECT_DIR)/eco/eco1.sdc $(TOOLS_DIR)/eco1_steps.tcl \
                            $(wildcard $(PROJECT_DIR)/eco/spares.tcl)
	@mkdir -p $(ECO_RESULTS) $(dir $@)
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
	  ECO_START_ODB=$(ECO_START_ODB) ECO_START_SDC=$(ECO_START_SDC) ECO_PATCH_FILE=$< \
	  ECO_SDC=$(PROJECT_DIR)/eco/eco1.sdc ECO_STEPS_TCL=$(TOOLS_DIR)/eco1_steps.tcl ECO_REPORT_DIR=$(ECO_DIR)/reports \
	  ECO_CHAINS_FILE=$(ECO_DIR)/scan/chains.txt ECO_RESULT_ODB=$(ECO_RESULTS)/5_route.odb \
	  ECO_RESULT_SDC=$(ECO_RESULTS)/5_route.sdc ECO_RESULT_DEF=$@ > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/eco1.log; exit 1; }
	@$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/timing_summary.tcl RUN_LOG_NAME_STEM=eco1_slack \
	  TIMING_STAGE=5_route > /dev/null
	@grep '^stage\|^slow \|^fast ' $(ECO_DIR)/logs/eco1_slack.log

# ==============================================================================
# Final report, netlist and GDS of the ECO layout
# ==============================================================================

eco-final: $(ECO_DIR)/final/rcmp.gds

$(ECO_DIR)/final/rcmp.gds: $(ECO_DIR)/route/final.def
	@mkdir -p $(dir $@)
	$(ECO_ORFS) do-finish do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

# ==============================================================================
# Own checks of the ECO layout
# ==============================================================================

ECO_DEF      = $(ECO_DIR)/route/final.def
ECO_NETLIST  = $(ECO_RESULTS)/6_final.v
ECO_SCAN_DIR = $(ECO_DIR)/scan

.PHONY: eco-final eco-routed-checks eco-scan-flush eco-clock-report eco-scan-enable eco-bank-latency eco-equivalence \
        eco-pin-order eco-handoff eco-spare-cells eco-bench-four-state eco-picture

eco-routed-checks: $(ECO_DEF)
	$(PYTHON) scripts/floorplan_check.py $(ECO_DEF) --config flow/config.mk
	$(PYTHON) scripts/region_util.py $(ECO_DEF)
	$(PYTHON) scripts/slvt_share.py $(ECO_DEF)

eco-scan-flush: $(ECO_DIR)/final/rcmp.gds
	$(PYTHON) scripts/scan_flush.py --netlist $(ECO_NETLIST) --chains $(ECO_SCAN_DIR)/chains.txt \
	  --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --sources tests/scan_flush_tb.sv $(wildcard $(ECO_SRC)/tb/macros/*.sv) \
	  --simulator "$(SCAN_SIM)" --out $(ECO_SCAN_DIR)/flush --spare-prefix spare_

eco-clock-report: $(ECO_DIR)/final/rcmp.gds
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report \
	  TIMING_STAGE=6_final

eco-scan-enable: $(ECO_DIR)/final/rcmp.gds $(ECO_STAMPS)/src
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_enable_report.tcl RUN_LOG_NAME_STEM=6_scan_enable \
	  TIMING_STAGE=6_final SHIFT_SDC=$(ECO_SRC)/sdc/rcmp_shift.sdc LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

eco-bank-latency: $(ECO_DIR)/final/rcmp.gds
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/bank_latency.tcl RUN_LOG_NAME_STEM=6_bank_latency \
	  TIMING_STAGE=6_final BANK_LATENCY_FILE=$(ECO_DIR)/reports/bank_latency.rst LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

# The two-step proof on the ECO netlist, through the patched synthesis
eco-equivalence: $(ECO_DIR)/final/rcmp.gds
	$(MAKE) --no-print-directory equivalence RTL_FILES="$(ECO_RTL)" ECO_RTL="$(ECO_RTL)" RCMP_SDC=$(ECO_SDC) \
	  EQUIVALENCE_SYNTH=$(ECO_SYNTH)/rcmp.v EQUIVALENCE_ROUTED=$(ECO_NETLIST) \
	  EQCHECK_SYNTH_DIR=$(ECO_DIR)/eqcheck_synth EQCHECK_ROUTED_DIR=$(ECO_DIR)/eqcheck_routed EQCHECK_SPARE=spare_

# ==============================================================================
# Hand-off views of the ECO layout
# ==============================================================================

ECO_HANDOFF_DIR  = $(ECO_DIR)/handoff
ECO_HANDOFF_NEW  = $(ECO_HANDOFF_DIR).new
ECO_HANDOFF_WORK = $(ECO_DIR)/objects/handoff
ECO_HANDOFF_RUN  = $(ECO_ORFS) run HANDOFF_CORNERS='$(HANDOFF_CORNERS)' LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

eco_handoff_session = $(ECO_HANDOFF_RUN) RUN_SCRIPT=$(FLOW_DIR)/$(1) HANDOFF_DIR=$(2) RUN_LOG_NAME_STEM=6_handoff_$(3) $(4) \
  > /dev/null || { tail -20 $(ECO_DIR)/logs/6_handoff_$(3).log; exit 1; }

eco-pin-order: $(ECO_DIR)/final/rcmp.gds
	python3 $(PROJECT_DIR)/scripts/pin_order.py $(ECO_RESULTS)/6_final.def --out $(ECO_DIR)/reports/pin_order.rst \
	  --layout-commit '$(LAYOUT_COMMIT)'

# As make handoff does for release 1.1, from the ECO layout and the patched
# constraints
eco-handoff: $(ECO_DIR)/final/rcmp.gds eco-bank-latency eco-pin-order
	rm -rf $(ECO_HANDOFF_NEW) $(ECO_HANDOFF_WORK)
	mkdir -p $(ECO_HANDOFF_NEW) $(ECO_HANDOFF_WORK)
	cp $(ECO_DIR)/final/rcmp.gds $(ECO_HANDOFF_NEW)/rcmp.gds
	cp $(ECO_DIR)/reports/pin_order.rst $(ECO_DIR)/reports/bank_latency.rst $(ECO_SCAN_DIR)/chains.txt $(ECO_HANDOFF_NEW)
	$(call eco_handoff_session,handoff.tcl,$(ECO_HANDOFF_NEW),views,HANDOFF_STEP=views)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call eco_handoff_session,handoff.tcl,$(ECO_HANDOFF_NEW),model_$$corner,HANDOFF_STEP=model \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(ECO_SRC)/sdc/rcmp_func.sdc); \
	done
	for pair in $(HANDOFF_PAIRS); do \
	  for step in constraints resolve; do \
	    $(call eco_handoff_session,handoff.tcl,$(ECO_HANDOFF_NEW),$${step}_$$pair,HANDOFF_STEP=$$step \
	      HANDOFF_MODE=$${pair%_*} HANDOFF_CORNER=$${pair#*_} HANDOFF_SDC=$(ECO_SRC)/sdc/rcmp_$${pair%_*}.sdc); \
	  done; \
	done
	rm -f $(ECO_HANDOFF_WORK)/readback_*.txt
	$(call eco_handoff_session,handoff_check.tcl,$(ECO_HANDOFF_NEW),check_abstract,HANDOFF_CHECK=abstract)
	$(call eco_handoff_session,handoff_check.tcl,$(ECO_HANDOFF_NEW),check_netlist,HANDOFF_CHECK=netlist)
	$(call eco_handoff_session,handoff_check.tcl,$(ECO_HANDOFF_NEW),check_physical,HANDOFF_CHECK=physical)
	for pair in $(HANDOFF_PAIRS); do \
	  $(call eco_handoff_session,handoff_check.tcl,$(ECO_HANDOFF_NEW),check_$$pair,HANDOFF_CHECK=constraints \
	    HANDOFF_MODE=$${pair%_*} HANDOFF_CORNER=$${pair#*_}); \
	done
	python3 $(PROJECT_DIR)/scripts/gds_check.py $(ECO_HANDOFF_NEW)/rcmp.gds --def $(ECO_RESULTS)/6_final.def \
	  --allow-empty 'fakeram7_.*' > $(ECO_HANDOFF_WORK)/readback_gds.txt \
	  || { cat $(ECO_HANDOFF_WORK)/readback_gds.txt; exit 1; }
	python3 $(PROJECT_DIR)/scripts/handoff_readme.py $(ECO_HANDOFF_NEW) --commit '$(LAYOUT_COMMIT)' \
	  --views $(HANDOFF_VIEWS) --readback $(ECO_HANDOFF_WORK)/readback_*.txt \
	  --changes $(PROJECT_DIR)/eco/handoff_changes.txt --made-by 'make eco-handoff'
	rm -rf $(ECO_HANDOFF_DIR)
	mv $(ECO_HANDOFF_NEW) $(ECO_HANDOFF_DIR)
	@cd $(ECO_HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS) README.txt

# Spare-cell groups of the ECO layout, written into doc/ to be committed
eco-spare-cells: $(ECO_DIR)/route/final.def
	python3 $(PROJECT_DIR)/scripts/spare_cells.py $< --out $(PROJECT_DIR)/doc/spare_cells.rst \
	  --layout-commit '$(LAYOUT_COMMIT)'

# ==============================================================================
# Four-state bench of the patched sources
# ==============================================================================

# As make bench-four-state, on the patched RTL, bench and SRAM models
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(patsubst build/eco1/src/%,%,$(BENCH_FILES)))
ECO_RTL_SIM     = $(ECO_RTL) $(wildcard $(ECO_SRC)/tb/macros/*.sv $(ECO_SRC)/tb/cells/*.sv)

eco-bench-four-state: $(ECO_STAMPS)/src
	$(PYTHON) scripts/bench_runs.py --simulator "$(FOUR_STATE_RUN)" --out $(ECO_DIR)/sim/four_state_$(SRAM_START) \
	  --sources $(ECO_BENCH_FILES) $(ECO_RTL_SIM)

# Picture of the ECO layout
eco-picture: $(ECO_DIR)/route/layout.png

$(ECO_DIR)/route/layout.png: $(ECO_DIR)/route/final.def
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=eco1_picture \
	  OPENROAD_EXE=$(OPENROAD) DEF_FILE=$< IMAGE_FILE=$@
