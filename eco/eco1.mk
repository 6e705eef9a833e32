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

.PHONY: eco-src eco-synth eco-start-def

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

# Release 1.1's routed design as DEF, for the frozen check
eco-start-def: $(ECO_DIR)/start/rcmp.def

$(ECO_DIR)/start/rcmp.def: $(RESULTS)/5_route.odb
	@mkdir -p $(dir $@)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_def.tcl RUN_LOG_NAME_STEM=eco1_start_def \
	  DEF_STAGE=5_route DEF_FILE=$@ > /dev/null
