# ==============================================================================
# eco2.mk : sources, synthesis and metal-only layout of ECO 2
# ==============================================================================

# ECO 2 starts from release 1.2: its sources are ECO 1's patched sources
# with ECO 2's own patches on top, in a folder of their own, so that ECO 1's
# build reads none of them.
ECO2_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/eco2/*.patch))
ECO2_DIR     = $(PROJECT_DIR)/build/eco2
ECO2_SRC     = $(ECO2_DIR)/src
ECO2_SYNTH   = $(ECO2_DIR)/synth
ECO2_STAMPS  = $(ECO2_DIR)/stamps
ECO2_RTL     = $(patsubst $(PROJECT_DIR)/%,$(ECO2_SRC)/%,$(RTL_FILES))
ECO2_SDC     = $(ECO2_SRC)/sdc/rcmp_func.sdc

.PHONY: eco2-src eco2-synth eco2-start-def eco2

# ==============================================================================
# Patched sources
# ==============================================================================

# The frozen sources are copied, ECO 1's patches applied in name order and
# then ECO 2's.
eco2-src: $(ECO2_STAMPS)/src

$(ECO2_STAMPS)/src.inputs: FORCE
	$(call write_stamp,,$(ECO_PATCHES) $(ECO2_PATCHES) $(wildcard $(addprefix $(PROJECT_DIR)/,rtl/* tb/*.sv tb/*/* model/*.py tests/*.py tests/*.sv tests/cases/*/* sdc/*)))

$(ECO2_STAMPS)/src: $(ECO2_STAMPS)/src.inputs
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cd $(PROJECT_DIR) && cp -r rtl tb model tests sdc $(ECO2_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

# With the same script as release 1.1 and ECO 1. Its netlist is the
# reference of the equivalence checks; the layout takes none of its cells.
eco2-synth: $(ECO2_SYNTH)/rcmp.v

$(ECO2_STAMPS)/synth: $(ECO2_STAMPS)/src FORCE
	$(call write_stamp,$(LANES),$(ECO2_RTL) $(ECO2_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk)

$(ECO2_SYNTH)/rcmp.v: $(ECO2_STAMPS)/synth
	@mkdir -p $(ECO2_SYNTH)
	cp $(ECO2_SDC) $(ECO2_SYNTH)/rcmp.sdc
	$(SYNTHESIZE) $@ $(ECO2_SYNTH)/rcmp.sdc $(LANES) $(ECO2_RTL) > $(ECO2_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO2_SYNTH)/synth.log

# ==============================================================================
# Metal-only layout
# ==============================================================================

# Release 1.2's routed design, as ECO 1's make rules build it
ECO2_START_ODB ?= $(ECO_RESULTS)/5_route.odb
ECO2_START_SDC ?= $(ECO_RESULTS)/5_route.sdc
ECO2_START_DEF ?= $(ECO_RESULTS)/6_final.def

# The rerouted nets keep below the frozen masks.
ECO2_ROUTE_LAYERS = M2-M4

ECO2_RESULTS = $(ECO2_DIR)/results
ECO2_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  BUILD_DIR=$(BUILD_DIR) \
  WORK_HOME=$(ECO2_DIR) \
  RESULTS_DIR=$(ECO2_RESULTS) \
  LOG_DIR=$(ECO2_DIR)/logs \
  REPORTS_DIR=$(ECO2_DIR)/reports \
  OBJECTS_DIR=$(ECO2_DIR)/objects \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

eco2: $(ECO2_DIR)/route/final.def

$(ECO2_DIR)/route/final.def: $(ECO_DIR)/route/final.def $(PROJECT_DIR)/eco/eco2/eco2.tcl $(TOOLS_DIR)/eco2_steps.tcl
	@mkdir -p $(ECO2_RESULTS) $(dir $@)
	$(ECO2_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco2/eco2.tcl RUN_LOG_NAME_STEM=eco2 \
	  ECO_START_ODB=$(ECO2_START_ODB) ECO_START_SDC=$(ECO2_START_SDC) \
	  ECO_STEPS_TCL=$(TOOLS_DIR)/eco2_steps.tcl ECO_REPORT_DIR=$(ECO2_DIR)/reports \
	  ECO_ROUTE_LAYERS=$(ECO2_ROUTE_LAYERS) ECO_RESULT_ODB=$(ECO2_RESULTS)/5_route.odb \
	  ECO_RESULT_SDC=$(ECO2_RESULTS)/5_route.sdc ECO_RESULT_DEF=$@ > /dev/null \
	  || { tail -20 $(ECO2_DIR)/logs/eco2.log; exit 1; }
	@grep 'FLW-09[89]' $(ECO2_DIR)/logs/eco2.log

# ==============================================================================
# Final report, netlist and GDS of the ECO 2 layout
# ==============================================================================

eco2-final: $(ECO2_DIR)/final/rcmp.gds

$(ECO2_DIR)/final/rcmp.gds: $(ECO2_DIR)/route/final.def
	@mkdir -p $(dir $@)
	$(ECO2_ORFS) do-finish do-gds
	cp $(ECO2_RESULTS)/6_final.gds $@

# ==============================================================================
# Own checks of the ECO 2 layout
# ==============================================================================

ECO2_DEF      = $(ECO2_DIR)/route/final.def
ECO2_NETLIST  = $(ECO2_RESULTS)/6_final.v

.PHONY: eco2-final eco2-routed-checks eco2-scan-flush eco2-clock-report eco2-scan-enable eco2-bank-latency eco2-equivalence

eco2-routed-checks: $(ECO2_DEF)
	$(PYTHON) scripts/floorplan_check.py $(ECO2_DEF) --config flow/config.mk
	$(PYTHON) scripts/region_util.py $(ECO2_DEF)
	$(PYTHON) scripts/slvt_share.py $(ECO2_DEF)

# The scan chains are those of release 1.2: the spares that ECO 2 wires in
# hold no flop.
eco2-scan-flush: $(ECO2_DIR)/final/rcmp.gds
	$(PYTHON) scripts/scan_flush.py --netlist $(ECO2_NETLIST) --chains $(ECO_SCAN_DIR)/chains.txt \
	  --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --sources tests/scan_flush_tb.sv $(wildcard $(ECO2_SRC)/tb/macros/*.sv) \
	  --simulator "$(SCAN_SIM)" --out $(ECO2_DIR)/scan/flush --spare-prefix spare_

eco2-clock-report: $(ECO2_DIR)/final/rcmp.gds
	$(ECO2_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report \
	  TIMING_STAGE=6_final

eco2-scan-enable: $(ECO2_DIR)/final/rcmp.gds $(ECO2_STAMPS)/src
	$(ECO2_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_enable_report.tcl RUN_LOG_NAME_STEM=6_scan_enable \
	  TIMING_STAGE=6_final SHIFT_SDC=$(ECO2_SRC)/sdc/rcmp_shift.sdc LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

eco2-bank-latency: $(ECO2_DIR)/final/rcmp.gds
	$(ECO2_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/bank_latency.tcl RUN_LOG_NAME_STEM=6_bank_latency \
	  TIMING_STAGE=6_final BANK_LATENCY_FILE=$(ECO2_DIR)/reports/bank_latency.rst LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

# The two-step proof on the ECO 2 netlist, through the synthesis of both
# patches. The routed copy keeps the spares that ECO 2 wired in.
eco2-equivalence: $(ECO2_DIR)/final/rcmp.gds $(ECO2_SYNTH)/rcmp.v
	$(MAKE) --no-print-directory equivalence RTL_FILES="$(ECO2_RTL)" ECO2_RTL="$(ECO2_RTL)" RCMP_SDC=$(ECO2_SDC) \
	  EQUIVALENCE_SYNTH=$(ECO2_SYNTH)/rcmp.v EQUIVALENCE_ROUTED=$(ECO2_NETLIST) \
	  EQCHECK_SYNTH_DIR=$(ECO2_DIR)/eqcheck_synth EQCHECK_ROUTED_DIR=$(ECO2_DIR)/eqcheck_routed \
	  EQCHECK_SPARE=spare_ EQCHECK_KEEP_USED_SPARES=1

# ==============================================================================
# Hand-off views of the ECO 2 layout
# ==============================================================================

ECO2_HANDOFF_DIR  = $(ECO2_DIR)/handoff
ECO2_HANDOFF_NEW  = $(ECO2_HANDOFF_DIR).new
ECO2_HANDOFF_WORK = $(ECO2_DIR)/objects/handoff
ECO2_HANDOFF_RUN  = $(ECO2_ORFS) run HANDOFF_CORNERS='$(HANDOFF_CORNERS)' LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

eco2_handoff_session = $(ECO2_HANDOFF_RUN) RUN_SCRIPT=$(FLOW_DIR)/$(1) HANDOFF_DIR=$(2) RUN_LOG_NAME_STEM=6_handoff_$(3) $(4) \
  > /dev/null || { tail -20 $(ECO2_DIR)/logs/6_handoff_$(3).log; exit 1; }

.PHONY: eco2-pin-order eco2-handoff eco2-spare-cells eco2-picture

eco2-pin-order: $(ECO2_DIR)/final/rcmp.gds
	python3 $(PROJECT_DIR)/scripts/pin_order.py $(ECO2_RESULTS)/6_final.def --out $(ECO2_DIR)/reports/pin_order.rst \
	  --layout-commit '$(LAYOUT_COMMIT)'

# As make eco-handoff does for release 1.2, from the ECO 2 layout
eco2-handoff: $(ECO2_DIR)/final/rcmp.gds $(ECO2_STAMPS)/src eco2-bank-latency eco2-pin-order
	rm -rf $(ECO2_HANDOFF_NEW) $(ECO2_HANDOFF_WORK)
	mkdir -p $(ECO2_HANDOFF_NEW) $(ECO2_HANDOFF_WORK)
	cp $(ECO2_DIR)/final/rcmp.gds $(ECO2_HANDOFF_NEW)/rcmp.gds
	cp $(ECO2_DIR)/reports/pin_order.rst $(ECO2_DIR)/reports/bank_latency.rst $(ECO_SCAN_DIR)/chains.txt $(ECO2_HANDOFF_NEW)
	$(call eco2_handoff_session,handoff.tcl,$(ECO2_HANDOFF_NEW),views,HANDOFF_STEP=views)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call eco2_handoff_session,handoff.tcl,$(ECO2_HANDOFF_NEW),model_$$corner,HANDOFF_STEP=model \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(ECO2_SRC)/sdc/rcmp_func.sdc); \
	done
	for pair in $(HANDOFF_PAIRS); do \
	  for step in constraints resolve; do \
	    $(call eco2_handoff_session,handoff.tcl,$(ECO2_HANDOFF_NEW),$${step}_$$pair,HANDOFF_STEP=$$step \
	      HANDOFF_MODE=$${pair%_*} HANDOFF_CORNER=$${pair#*_} HANDOFF_SDC=$(ECO2_SRC)/sdc/rcmp_$${pair%_*}.sdc); \
	  done; \
	done
	rm -f $(ECO2_HANDOFF_WORK)/readback_*.txt
	$(call eco2_handoff_session,handoff_check.tcl,$(ECO2_HANDOFF_NEW),check_abstract,HANDOFF_CHECK=abstract)
	$(call eco2_handoff_session,handoff_check.tcl,$(ECO2_HANDOFF_NEW),check_netlist,HANDOFF_CHECK=netlist)
	$(call eco2_handoff_session,handoff_check.tcl,$(ECO2_HANDOFF_NEW),check_physical,HANDOFF_CHECK=physical)
	for pair in $(HANDOFF_PAIRS); do \
	  $(call eco2_handoff_session,handoff_check.tcl,$(ECO2_HANDOFF_NEW),check_$$pair,HANDOFF_CHECK=constraints \
	    HANDOFF_MODE=$${pair%_*} HANDOFF_CORNER=$${pair#*_}); \
	done
	python3 $(PROJECT_DIR)/scripts/gds_check.py $(ECO2_HANDOFF_NEW)/rcmp.gds --def $(ECO2_RESULTS)/6_final.def \
	  --allow-empty 'fakeram7_.*' > $(ECO2_HANDOFF_WORK)/readback_gds.txt \
	  || { cat $(ECO2_HANDOFF_WORK)/readback_gds.txt; exit 1; }
	python3 $(PROJECT_DIR)/scripts/handoff_readme.py $(ECO2_HANDOFF_NEW) --commit '$(LAYOUT_COMMIT)' \
	  --views $(HANDOFF_VIEWS) --readback $(ECO2_HANDOFF_WORK)/readback_*.txt \
	  --changes $(PROJECT_DIR)/eco/eco2/handoff_changes.txt --made-by 'make eco2-handoff'
	rm -rf $(ECO2_HANDOFF_DIR)
	mv $(ECO2_HANDOFF_NEW) $(ECO2_HANDOFF_DIR)
	@cd $(ECO2_HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS) README.txt

# Spare-cell groups of the ECO 2 layout, with the spares in use, written
# into doc/ to be committed
eco2-spare-cells: $(ECO2_DIR)/route/final.def
	python3 $(PROJECT_DIR)/scripts/spare_cells.py $< --out $(PROJECT_DIR)/doc/spare_cells.rst \
	  --layout-commit '$(LAYOUT_COMMIT)'

# Picture of the ECO 2 layout
eco2-picture: $(ECO2_DIR)/route/layout.png

$(ECO2_DIR)/route/layout.png: $(ECO2_DIR)/route/final.def
	$(ECO2_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=eco2_picture \
	  OPENROAD_EXE=$(OPENROAD) DEF_FILE=$< IMAGE_FILE=$@

# ==============================================================================
# Ring-unit proof and bound bench checks
# ==============================================================================

include $(PROJECT_DIR)/eco/eco2/proof/proof.mk
