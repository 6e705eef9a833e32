# ==============================================================================
# speed.mk : sources, synthesis and layout of the 1.6 GHz grade (rcmp-1600)
# ==============================================================================

# The grade is release 1.3 at 625 ps: its sources are ECO 2's patched
# sources with the grade's own patches on top, in a folder of their own.
# Its flow settings, hooks and changed script copies stand in speed/, and
# its build in build/speed, so that no file or command from which releases
# 1.1 to 1.3 build changes.
SPEED_HOME    = $(PROJECT_DIR)/speed
SPEED_PATCHES = $(sort $(wildcard $(SPEED_HOME)/*.patch))
SPEED_DIR     = $(PROJECT_DIR)/build/speed
SPEED_SRC     = $(SPEED_DIR)/src
SPEED_SYNTH   = $(SPEED_DIR)/synth
SPEED_STAMPS  = $(SPEED_DIR)/stamps
SPEED_RESULTS = $(SPEED_DIR)/results
SPEED_RTL     = $(patsubst $(PROJECT_DIR)/%,$(SPEED_SRC)/%,$(RTL_FILES))
SPEED_SDC     = $(SPEED_SRC)/sdc/rcmp_func.sdc

.PHONY: speed-src speed-synth speed-floorplan speed-place speed-cts speed-route speed-final speed-def \
        speed-classes speed-classes-eco2 speed-picture

# ==============================================================================
# Patched sources
# ==============================================================================

# The frozen sources, ECO 1's patches, ECO 2's and then the grade's, each
# set in name order
speed-src: $(SPEED_STAMPS)/src

$(SPEED_STAMPS)/src.inputs: FORCE
	$(call write_stamp,,$(ECO_PATCHES) $(ECO2_PATCHES) $(SPEED_PATCHES) \
	  $(wildcard $(addprefix $(PROJECT_DIR)/,rtl/* tb/*.sv tb/*/* model/*.py tests/*.py tests/*.sv tests/cases/*/* sdc/*)))

$(SPEED_STAMPS)/src: $(SPEED_STAMPS)/src.inputs
	rm -rf $(SPEED_SRC) && mkdir -p $(SPEED_SRC)
	cd $(PROJECT_DIR) && cp -r rtl tb model tests sdc $(SPEED_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(SPEED_PATCHES); do patch -s -p1 -d $(SPEED_SRC) < $$patch || exit 1; done
	touch $@

# ==============================================================================
# Synthesis
# ==============================================================================

# The same script as the releases, on the grade's constraints: the clock
# that it reads sets the mapping.
speed-synth: $(SPEED_SYNTH)/rcmp.v

$(SPEED_STAMPS)/synth: $(SPEED_STAMPS)/src FORCE
	$(call write_stamp,$(LANES),$(SPEED_RTL) $(SPEED_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk)

$(SPEED_SYNTH)/rcmp.v: $(SPEED_STAMPS)/synth
	@mkdir -p $(SPEED_SYNTH)
	cp $(SPEED_SDC) $(SPEED_SYNTH)/rcmp.sdc
	$(SYNTHESIZE) $@ $(SPEED_SYNTH)/rcmp.sdc $(LANES) $(SPEED_RTL) > $(SPEED_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SPEED_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SPEED_SYNTH)/synth.log

# ==============================================================================
# Layout
# ==============================================================================

SPEED_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SPEED_HOME)/config.mk \
  BUILD_DIR=$(SPEED_DIR) \
  WORK_HOME=$(SPEED_DIR) \
  RESULTS_DIR=$(SPEED_RESULTS) \
  LOG_DIR=$(SPEED_DIR)/logs \
  REPORTS_DIR=$(SPEED_DIR)/reports \
  OBJECTS_DIR=$(SPEED_DIR)/objects \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(SPEED_DONT_USE)'

# As the releases, with the scan flops and clock gates free for sizing
SPEED_DONT_USE = $(FLOW_DONT_USE)

# Slack at both corners after a stage, from the stage's own database
define speed_slack
	@$(SPEED_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/timing_summary.tcl RUN_LOG_NAME_STEM=$(1)_slack \
	  TIMING_STAGE=$(1) > /dev/null
	@grep '^stage\|^slow \|^fast ' $(SPEED_DIR)/logs/$(1)_slack.log
endef

SPEED_FLOORPLAN_INPUTS = $(SPEED_SYNTH)/rcmp.v $(SPEED_SYNTH)/rcmp.sdc $(SPEED_HOME)/config.mk \
                         $(FLOW_DIR)/layer_rc.tcl \
                         $(FLOW_DIR)/macro_place.tcl $(FLOW_DIR)/pins.tcl \
                         $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/tapcell.tcl $(FLOW_DIR)/pdn.tcl
SPEED_PLACE_INPUTS     = $(SPEED_STAMPS)/floorplan $(FLOW_DIR)/port_regions.tcl $(FLOW_DIR)/scan_stitch.tcl
SPEED_CTS_INPUTS       = $(SPEED_STAMPS)/place $(SPEED_HOME)/cts.tcl $(SPEED_HOME)/cts_post.tcl $(PROJECT_DIR)/eco/spares.tcl $(TOOLS_DIR)/tools.mk
SPEED_ROUTE_INPUTS     = $(SPEED_STAMPS)/cts $(FLOW_DIR)/global_route.tcl $(TOOLS_DIR)/eco.tcl
SPEED_FINAL_INPUTS     = $(SPEED_STAMPS)/route

$(SPEED_STAMPS)/floorplan: $(SPEED_SYNTH)/rcmp.v FORCE
	$(call write_stamp,$(SPEED_DONT_USE),$(SPEED_FLOORPLAN_INPUTS))

$(SPEED_STAMPS)/place: $(SPEED_RESULTS)/2_floorplan.odb FORCE
	$(call write_stamp,,$(SPEED_PLACE_INPUTS))

$(SPEED_STAMPS)/cts: $(SPEED_RESULTS)/3_place.odb FORCE
	$(call write_stamp,,$(SPEED_CTS_INPUTS))

$(SPEED_STAMPS)/route: $(SPEED_RESULTS)/4_cts.odb FORCE
	$(call write_stamp,,$(SPEED_ROUTE_INPUTS))

$(SPEED_STAMPS)/final: $(SPEED_RESULTS)/5_route.odb FORCE
	$(call write_stamp,,$(SPEED_FINAL_INPUTS))

speed-floorplan: $(SPEED_RESULTS)/2_floorplan.odb
speed-place: $(SPEED_RESULTS)/3_place.odb
speed-cts: $(SPEED_RESULTS)/4_cts.odb
speed-route: $(SPEED_DIR)/route/final.def
speed-final: $(SPEED_DIR)/final/rcmp.gds
speed-def: $(SPEED_DIR)/place/rcmp.def

$(SPEED_RESULTS)/2_floorplan.odb: $(SPEED_STAMPS)/floorplan
	@mkdir -p $(SPEED_RESULTS)
	cp $(SPEED_SYNTH)/rcmp.v $(SPEED_RESULTS)/1_2_yosys.v
	cp $(SPEED_SYNTH)/rcmp.sdc $(SPEED_RESULTS)/1_2_yosys.sdc
	$(SPEED_ORFS) do-1_synth do-floorplan

$(SPEED_RESULTS)/3_place.odb: $(SPEED_STAMPS)/place
	$(SPEED_ORFS) do-place
	$(call speed_slack,3_place)

$(SPEED_RESULTS)/4_cts.odb: $(SPEED_STAMPS)/cts
	$(SPEED_ORFS) do-cts
	$(call speed_slack,4_cts)

$(SPEED_RESULTS)/5_route.odb: $(SPEED_STAMPS)/route
	$(SPEED_ORFS) do-5_1_grt
	$(call speed_slack,5_1_grt)
	$(SPEED_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call speed_slack,5_route)

$(SPEED_DIR)/route/final.def: $(SPEED_RESULTS)/5_route.odb
	@mkdir -p $(dir $@)
	$(SPEED_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=5_write_def \
	  DEF_STAGE=5_route DEF_FILE=$@ > /dev/null

$(SPEED_DIR)/final/rcmp.gds: $(SPEED_STAMPS)/final
	@mkdir -p $(dir $@)
	$(SPEED_ORFS) do-finish do-gds
	cp $(SPEED_RESULTS)/6_final.gds $@

$(SPEED_DIR)/place/rcmp.def: $(SPEED_RESULTS)/3_place.odb
	@mkdir -p $(dir $@)
	$(SPEED_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=3_write_def DEF_FILE=$@ > /dev/null

# ==============================================================================
# Failing endpoints by class
# ==============================================================================

# The grade's routed design, and release 1.3's routed design as it stands,
# against the grade's constraints
speed-classes: $(SPEED_DIR)/final/rcmp.gds
	$(SPEED_ORFS) run RUN_SCRIPT=$(SPEED_HOME)/timing_classes.tcl RUN_LOG_NAME_STEM=6_timing_classes \
	  CLASS_ODB=$(SPEED_RESULTS)/6_final.odb CLASS_SPEF=$(SPEED_RESULTS)/6_final.spef CLASS_SDC=$(SPEED_SDC) \
	  CLASS_REPORT=$(SPEED_DIR)/reports/timing_classes.txt > /dev/null
	@cat $(SPEED_DIR)/reports/timing_classes.txt

speed-classes-eco2: $(ECO2_DIR)/final/rcmp.gds $(SPEED_STAMPS)/src
	$(SPEED_ORFS) run RUN_SCRIPT=$(SPEED_HOME)/timing_classes.tcl RUN_LOG_NAME_STEM=eco2_timing_classes \
	  CLASS_ODB=$(ECO2_RESULTS)/6_final.odb CLASS_SPEF=$(ECO2_RESULTS)/6_final.spef CLASS_SDC=$(SPEED_SDC) \
	  CLASS_REPORT=$(SPEED_DIR)/reports/eco2_timing_classes.txt > /dev/null
	@cat $(SPEED_DIR)/reports/eco2_timing_classes.txt

# ==============================================================================
# Own checks of the grade's layout
# ==============================================================================

SPEED_DEF     = $(SPEED_DIR)/route/final.def
SPEED_NETLIST = $(SPEED_RESULTS)/6_final.v
SPEED_GDS     = $(SPEED_DIR)/final/rcmp.gds

.PHONY: speed-checks speed-routed-checks speed-scan-flush speed-clock-report speed-scan-enable speed-bank-latency \
        speed-equivalence speed-xcheck speed-egress-ready speed-early

# Floorplan targets and cell shares on the placed design
speed-checks: $(SPEED_DIR)/place/rcmp.def
	$(PYTHON) scripts/floorplan_check.py $< --config speed/config.mk
	$(PYTHON) scripts/region_util.py $<
	$(PYTHON) scripts/slvt_share.py $<

speed-routed-checks: $(SPEED_DEF)
	$(PYTHON) scripts/floorplan_check.py $(SPEED_DEF) --config speed/config.mk
	$(PYTHON) scripts/region_util.py $(SPEED_DEF)
	$(PYTHON) scripts/slvt_share.py $(SPEED_DEF)

speed-scan-flush: $(SPEED_GDS)
	$(PYTHON) scripts/scan_flush.py --netlist $(SPEED_NETLIST) --chains $(SPEED_DIR)/scan/chains.txt \
	  --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --sources tests/scan_flush_tb.sv $(wildcard $(SPEED_SRC)/tb/macros/*.sv) \
	  --simulator "$(SCAN_SIM)" --out $(SPEED_DIR)/scan/flush --spare-prefix spare_

speed-clock-report: $(SPEED_GDS)
	$(SPEED_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report \
	  TIMING_STAGE=6_final

speed-scan-enable: $(SPEED_GDS) $(SPEED_STAMPS)/src
	$(SPEED_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/scan_enable_report.tcl RUN_LOG_NAME_STEM=6_scan_enable \
	  TIMING_STAGE=6_final SHIFT_SDC=$(SPEED_SRC)/sdc/rcmp_shift.sdc LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

speed-bank-latency: $(SPEED_GDS)
	$(SPEED_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/bank_latency.tcl RUN_LOG_NAME_STEM=6_bank_latency \
	  TIMING_STAGE=6_final BANK_LATENCY_FILE=$(SPEED_DIR)/reports/bank_latency.rst LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

# The two-step proof on the grade's routed netlist, through its synthesis
speed-equivalence: $(SPEED_GDS) $(SPEED_SYNTH)/rcmp.v
	$(MAKE) --no-print-directory equivalence RTL_FILES="$(SPEED_RTL)" SPEED_RTL="$(SPEED_RTL)" RCMP_SDC=$(SPEED_SDC) \
	  EQUIVALENCE_SYNTH=$(SPEED_SYNTH)/rcmp.v EQUIVALENCE_ROUTED=$(SPEED_NETLIST) \
	  EQCHECK_SYNTH_DIR=$(SPEED_DIR)/eqcheck_synth EQCHECK_ROUTED_DIR=$(SPEED_DIR)/eqcheck_routed EQCHECK_SPARE=spare_

# Four-state reset check on the grade's RTL: no control output unknown
# after reset
speed-xcheck: $(SPEED_STAMPS)/src
	mkdir -p $(SPEED_DIR)/sim/xcheck
	$(FOUR_STATE_SIM) tests/xcheck_tb.sv $(SPEED_RTL) $(wildcard $(SPEED_SRC)/tb/macros/*.sv $(SPEED_SRC)/tb/cells/*.sv) \
	  > $(SPEED_DIR)/sim/xcheck/sim.log 2>&1 || { tail -20 $(SPEED_DIR)/sim/xcheck/sim.log; exit 1; }
	tail -1 $(SPEED_DIR)/sim/xcheck/sim.log | grep -qx "BENCH PASS"

# The grade's twelve runs in the four-state simulator, as make
# bench-four-state runs release 1.1's
SPEED_RTL_SIM = $(SPEED_RTL) $(wildcard $(SPEED_SRC)/tb/macros/*.sv $(SPEED_SRC)/tb/cells/*.sv)

.PHONY: speed-bench-four-state

speed-bench-four-state: $(SPEED_STAMPS)/src
	$(PYTHON) scripts/bench_runs.py --simulator "$(FOUR_STATE_RUN)" --design $(SPEED_HOME)/design.json \
	  --out $(SPEED_DIR)/sim/four_state_$(SRAM_START) --sources $(SPEED_SRC)/tb/rcmp_tb.sv $(SPEED_RTL_SIM)

# Latest egress_ready arrival that the pop meets at the slow corner, and
# the pop's slack at the 1.5 GHz budget of 433 ps
speed-egress-ready: $(SPEED_GDS)
	$(SPEED_ORFS) run RUN_SCRIPT=$(SPEED_HOME)/egress_ready.tcl RUN_LOG_NAME_STEM=6_egress_ready \
	  CLASS_ODB=$(SPEED_RESULTS)/6_final.odb CLASS_SPEF=$(SPEED_RESULTS)/6_final.spef CLASS_SDC=$(SPEED_SDC) \
	  EGRESS_READY_REPORT=$(SPEED_DIR)/reports/egress_ready.txt > /dev/null
	@cat $(SPEED_DIR)/reports/egress_ready.txt

# Early sign-off on the placed design
speed-early: $(SPEED_DIR)/place/rcmp.def
	$(SIGNOFF) run signoff/rcmp_1600.toml --early $< --out $(PROJECT_DIR)/build/signoff/speed_early

# Picture of the grade's layout
speed-picture: $(SPEED_DIR)/route/layout.png

$(SPEED_DIR)/route/layout.png: $(SPEED_DEF)
	$(SPEED_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=5_picture \
	  OPENROAD_EXE=$(OPENROAD) DEF_FILE=$< IMAGE_FILE=$@

# ==============================================================================
# Hand-off views of the grade
# ==============================================================================

SPEED_HANDOFF_DIR  = $(SPEED_DIR)/handoff
SPEED_HANDOFF_NEW  = $(SPEED_HANDOFF_DIR).new
SPEED_HANDOFF_WORK = $(SPEED_DIR)/objects/handoff
SPEED_HANDOFF_RUN  = $(SPEED_ORFS) run HANDOFF_CORNERS='$(HANDOFF_CORNERS)' LAYOUT_COMMIT='$(LAYOUT_COMMIT)'

speed_handoff_session = $(SPEED_HANDOFF_RUN) RUN_SCRIPT=$(FLOW_DIR)/$(1) HANDOFF_DIR=$(2) RUN_LOG_NAME_STEM=6_handoff_$(3) $(4) \
  > /dev/null || { tail -20 $(SPEED_DIR)/logs/6_handoff_$(3).log; exit 1; }

.PHONY: speed-pin-order speed-handoff

# Pin order of the grade against release 1.3's: equal, or the target fails
speed-pin-order: $(SPEED_GDS) $(ECO2_DIR)/final/rcmp.gds
	python3 $(PROJECT_DIR)/scripts/pin_order.py $(SPEED_RESULTS)/6_final.def --out $(SPEED_DIR)/reports/pin_order.rst \
	  --layout-commit '$(LAYOUT_COMMIT)'
	python3 $(PROJECT_DIR)/scripts/pin_order.py $(ECO2_RESULTS)/6_final.def --out $(SPEED_DIR)/reports/pin_order_eco2.rst \
	  --layout-commit '$(LAYOUT_COMMIT)'
	grep -v -i 'commit' $(SPEED_DIR)/reports/pin_order.rst > $(SPEED_DIR)/reports/pin_order.cmp
	grep -v -i 'commit' $(SPEED_DIR)/reports/pin_order_eco2.rst > $(SPEED_DIR)/reports/pin_order_eco2.cmp
	diff $(SPEED_DIR)/reports/pin_order_eco2.cmp $(SPEED_DIR)/reports/pin_order.cmp
	@echo "pin order: equal to release 1.3's"

# As make eco2-handoff does for release 1.3, from the grade's layout and its
# constraints at 625 ps
speed-handoff: $(SPEED_GDS) speed-bank-latency speed-pin-order speed-egress-ready
	rm -rf $(SPEED_HANDOFF_NEW) $(SPEED_HANDOFF_WORK)
	mkdir -p $(SPEED_HANDOFF_NEW) $(SPEED_HANDOFF_WORK)
	cp $(SPEED_GDS) $(SPEED_HANDOFF_NEW)/rcmp.gds
	cp $(SPEED_DIR)/reports/pin_order.rst $(SPEED_DIR)/reports/bank_latency.rst $(SPEED_DIR)/scan/chains.txt $(SPEED_HANDOFF_NEW)
	$(call speed_handoff_session,handoff.tcl,$(SPEED_HANDOFF_NEW),views,HANDOFF_STEP=views)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call speed_handoff_session,handoff.tcl,$(SPEED_HANDOFF_NEW),model_$$corner,HANDOFF_STEP=model \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(SPEED_SDC)); \
	done
	for pair in $(HANDOFF_PAIRS); do \
	  for step in constraints resolve; do \
	    $(call speed_handoff_session,handoff.tcl,$(SPEED_HANDOFF_NEW),$${step}_$$pair,HANDOFF_STEP=$$step \
	      HANDOFF_MODE=$${pair%_*} HANDOFF_CORNER=$${pair#*_} HANDOFF_SDC=$(SPEED_SRC)/sdc/rcmp_$${pair%_*}.sdc); \
	  done; \
	done
	rm -f $(SPEED_HANDOFF_WORK)/readback_*.txt
	$(call speed_handoff_session,handoff_check.tcl,$(SPEED_HANDOFF_NEW),check_abstract,HANDOFF_CHECK=abstract)
	$(call speed_handoff_session,handoff_check.tcl,$(SPEED_HANDOFF_NEW),check_netlist,HANDOFF_CHECK=netlist)
	$(call speed_handoff_session,handoff_check.tcl,$(SPEED_HANDOFF_NEW),check_physical,HANDOFF_CHECK=physical)
	for pair in $(HANDOFF_PAIRS); do \
	  $(call speed_handoff_session,handoff_check.tcl,$(SPEED_HANDOFF_NEW),check_$$pair,HANDOFF_CHECK=constraints \
	    HANDOFF_MODE=$${pair%_*} HANDOFF_CORNER=$${pair#*_}); \
	done
	python3 $(PROJECT_DIR)/scripts/gds_check.py $(SPEED_HANDOFF_NEW)/rcmp.gds --def $(SPEED_RESULTS)/6_final.def \
	  --allow-empty 'fakeram7_.*' > $(SPEED_HANDOFF_WORK)/readback_gds.txt \
	  || { cat $(SPEED_HANDOFF_WORK)/readback_gds.txt; exit 1; }
	{ cat $(SPEED_HOME)/handoff_changes.txt; echo; cat $(SPEED_DIR)/reports/egress_ready.txt; } > $(SPEED_HANDOFF_WORK)/changes.txt
	python3 $(PROJECT_DIR)/scripts/handoff_readme.py $(SPEED_HANDOFF_NEW) --commit '$(LAYOUT_COMMIT)' \
	  --views $(HANDOFF_VIEWS) --readback $(SPEED_HANDOFF_WORK)/readback_*.txt \
	  --changes $(SPEED_HANDOFF_WORK)/changes.txt --made-by 'make speed-handoff'
	rm -rf $(SPEED_HANDOFF_DIR)
	mv $(SPEED_HANDOFF_NEW) $(SPEED_HANDOFF_DIR)
	@cd $(SPEED_HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS) README.txt

include $(PROJECT_DIR)/speed/lockstep.mk
