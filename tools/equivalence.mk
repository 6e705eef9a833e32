# ==============================================================================
# equivalence.mk : equivalence of the routed netlist and the RTL
# ==============================================================================

EQCHECK_NETLIST ?= $(RESULTS)/6_final.v
EQCHECK_SYNTH   ?= $(RESULTS)/1_2_yosys.v
EQCHECK_DIR     ?= $(BUILD_DIR)/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL    ?= 3600
EQCHECK_IN       = $(EQCHECK_DIR)/in

# Slow-corner views as synthesis reads them, macros last
EQCHECK_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS     = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                     $(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                   $(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeram7_64x28,$(EQCHECK_LIB_DIR)/$(macro).lib)
EQCHECK_LIB_COPIES = $(addprefix $(EQCHECK_IN)/lib/,$(notdir $(EQCHECK_LIBS:.gz=)))

.PHONY: equivalence equivalence-synth

# ==============================================================================
# Inputs
# ==============================================================================

# Synthesis again, for its inner stages. The netlist of this run is compared
# with the one that entered the layout; a difference only weakens the hints,
# since eqcheck believes nothing in them.
$(EQCHECK_IN)/rcmp.v: $(SYNTH_INPUTS)
	@mkdir -p $(EQCHECK_IN)
	rm -rf $(EQCHECK_IN)/stages
	cp $(RCMP_SDC) $(EQCHECK_IN)/rcmp.sdc
	SYNTH_THREADS=$(EQCHECK_THREADS) SYNTH_STAGES_DIR=$(EQCHECK_IN)/stages \
	  $(SYNTHESIZE) $@ $(EQCHECK_IN)/rcmp.sdc $(LANES) $(RTL_FILES) > $(EQCHECK_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/synth.log; rm -f $@; exit 1; }
	test -s $(EQCHECK_IN)/stages/hints.lec || { echo "eqcheck: synthesis wrote no stages"; rm -f $@; exit 1; }

# Reference without scan_out, which the RTL ties to zero
$(EQCHECK_IN)/ref.v: $(RTL_FILES) $(EQCHECK_LIB_COPIES)
	@mkdir -p $(EQCHECK_IN)
	$(GATESYN) ref --top rcmp -G LANES=$(LANES) $(addprefix --lib ,$(EQCHECK_LIB_COPIES)) \
	  --remove-port scan_out --findings $(EQCHECK_IN)/ref.findings --threads $(EQCHECK_THREADS) \
	  -o $@ $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/ref.log; rm -f $@; exit 1; }

# Libraries unpacked, in case the checker reads no gzip
$(EQCHECK_IN)/lib/%.lib: $(EQCHECK_LIB_DIR)/%.lib.gz
	@mkdir -p $(dir $@)
	gzip -dc $< > $@

$(EQCHECK_IN)/lib/%.lib: $(EQCHECK_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# Netlist copy with the scan outputs as inner wires
$(EQCHECK_IN)/net.v: $(EQCHECK_NETLIST) $(PROJECT_DIR)/scripts/drop_output.py
	@mkdir -p $(EQCHECK_IN)
	python3 $(PROJECT_DIR)/scripts/drop_output.py $< $@ --top rcmp --port scan_out

$(EQCHECK_DIR)/job.yaml: $(TOOLS_DIR)/eqcheck.yaml $(TOOLS_DIR)/equivalence.mk
	@mkdir -p $(EQCHECK_DIR)
	libraries=$$(for name in $(notdir $(EQCHECK_LIB_COPIES)); do printf "'in/lib/%s', " $$name; done); \
	sed -e "s|@LIBERTY_FILES@|[$${libraries%, }]|" \
	    -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" $< > $@

# ==============================================================================
# Check
# ==============================================================================

# Only exit 0 with the verdict EQUIVALENT passes. The outer time-out stands
# above the job's own budget, for a hang that the budget misses.
equivalence: $(EQCHECK_IN)/rcmp.v $(EQCHECK_IN)/ref.v $(EQCHECK_IN)/net.v $(EQCHECK_DIR)/job.yaml
	@if [ -f $(EQCHECK_SYNTH) ]; then \
	  cmp -s $(EQCHECK_IN)/rcmp.v $(EQCHECK_SYNTH) \
	    && echo "eqcheck: synthesis netlist equals the layout's" \
	    || echo "eqcheck: synthesis netlist differs from the layout's, hints may guide less"; \
	fi
	@grep -v '^\(wire\|module\|memory\|file\|box\) ' $(EQCHECK_IN)/ref.findings | sed 's/^/eqcheck: reference finding: /' || true
	@cd "$$(realpath $(EQCHECK_DIR))" || exit 1; \
	  rm -f report.json eqcheck.log; \
	  status=0; \
	  timeout $$(($(EQCHECK_WALL) + 300)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  grep -i 'verdict' eqcheck.out | tail -1 | cut -c1-600; \
	  python3 -c 'import json, sys; r = json.load(open("report.json")); \
	    print("eqcheck: verdict %s, exit %s, %.0f s, %.0f MB" % (r["verdict"], r["exit_code"], \
	    r["resources"]["wall_s"], r["resources"]["peak_rss_mb"])); sys.exit(r["verdict"] != "EQUIVALENT")' \
	    || { echo "eqcheck: FAIL, no proof (exit $$status), see $(EQCHECK_DIR)/eqcheck.out"; exit 1; }; \
	  [ $$status -eq 0 ] || { echo "eqcheck: FAIL, exit $$status, see $(EQCHECK_DIR)/eqcheck.out"; exit 1; }
	@echo "eqcheck: PASS, $(EQCHECK_NETLIST) equals the RTL"

# The synthesized netlist against the RTL. Sign-off's equiv check carries
# the proof on from this netlist to the routed one.
equivalence-synth: $(SYNTH_DIR)/rcmp.v
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile equivalence \
	  EQCHECK_NETLIST=$(SYNTH_DIR)/rcmp.v EQCHECK_DIR=$(BUILD_DIR)/eqcheck_synth EQCHECK_WALL=600
