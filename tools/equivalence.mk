# ==============================================================================
# equivalence.mk : routed netlist to synthesized netlist to RTL
# ==============================================================================

# The proof runs in two steps that share one synthesized netlist. Step
# equivalence-routed pairs the registers of the routed netlist with those of
# the synthesized one by name; step equivalence-synth proves the synthesized
# netlist equal to the RTL. The routed netlist against the RTL in one job
# ended without an answer after 40 minutes.

EQUIVALENCE_SYNTH   ?= $(SYNTH_DIR)/rcmp.v
EQUIVALENCE_ROUTED  ?= $(RESULTS)/6_final.v
EQCHECK_THREADS     ?= 4
EQCHECK_SYNTH_WALL  ?= 600
EQCHECK_ROUTED_WALL ?= 600
EQCHECK_SYNTH_DIR   ?= $(BUILD_DIR)/eqcheck_synth
EQCHECK_ROUTED_DIR  ?= $(BUILD_DIR)/eqcheck_routed

# Slow-corner views as synthesis reads them, macros last
EQCHECK_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS      = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                      $(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                    $(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeram7_64x28,$(EQCHECK_LIB_DIR)/$(macro).lib)
EQCHECK_LIB_NAMES = $(notdir $(EQCHECK_LIBS:.gz=))

# Cells without signal pins, which the flow's netlist writer normally leaves out
EQCHECK_PHYSICAL         = TAPCELL_* FILLER* DECAP*
EQCHECK_PHYSICAL_OPTIONS = $(foreach pattern,$(EQCHECK_PHYSICAL),--physical '$(pattern)')

.PHONY: equivalence equivalence-synth equivalence-routed

# ==============================================================================
# Shared inputs
# ==============================================================================

# Libraries unpacked into a job's own in/lib, in case the checker reads no gzip
%/in/lib/unpacked: $(EQCHECK_LIBS)
	@mkdir -p $(dir $@)
	for library in $(EQCHECK_LIBS); do \
	  case $$library in \
	    *.gz) gzip -dc $$library > $(dir $@)$$(basename $$library .gz) ;; \
	    *)    cp $$library $(dir $@) ;; \
	  esac || exit 1; \
	done
	touch $@

# Job file from a template, with the library list, threads and budget
# $(call eqcheck_job,TEMPLATE,WALL)
define eqcheck_job
	@mkdir -p $(dir $@)
	libraries=$$(for name in $(EQCHECK_LIB_NAMES); do printf "'in/lib/%s', " $$name; done); \
	sed -e "s|@LIBERTY_FILES@|[$${libraries%, }]|" \
	    -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@WALL@|$(2)|" $(1) > $@
endef

# Summary of report.json: the verdict, the registers paired and, without a
# proof, the points and registers that stay open
define EQCHECK_SUMMARY
import json, sys
report = json.load(open("report.json"))
resources = report["resources"]
print("eqcheck: verdict %s, exit %s, %.0f s, %.0f MB" % (report["verdict"], report["exit_code"],
      resources["wall_s"], resources["peak_rss_mb"]))
registers = report.get("registers") or {}
if registers:
    print("eqcheck: registers paired %s, clock-gate copies %s, unpaired %s, renamed %s, complemented %s" % (
          registers.get("paired"), registers.get("clones"), registers.get("unpaired"),
          registers.get("renamed_count"), registers.get("turned_count")))
if report["verdict"] == "EQUIVALENT" and report["exit_code"] == 0:
    sys.exit(0)
for reason in report.get("reasons", []):
    print("eqcheck: reason %s: %s" % (reason["code"], reason["detail"]))
diagnosis = report.get("diagnosis") or {}
for note in diagnosis.get("notes", []):
    print("eqcheck: note: %s" % note)
for suspect in (diagnosis.get("suspects") or [])[:6]:
    print("eqcheck: suspect: %s (%s) net %s, proved %s" % (suspect["cell"], suspect["type"], suspect["net"],
          suspect["proved"]))
for kind in ("failing", "open", "unmatched"):
    items = diagnosis.get(kind) or []
    for item in items[:12]:
        print("eqcheck: %s: %s" % (kind, json.dumps(item)[:300]))
    if len(items) > 12:
        print("eqcheck: %s: %d more" % (kind, len(items) - 12))
for difference in report["comparison"].get("differences", [])[:12]:
    print("eqcheck: difference: %s" % json.dumps(difference)[:300])
if report.get("hints") not in (None, "", "none"):
    print("eqcheck: hints: %s" % report["hints"][:600])
sys.exit(1)
endef
export EQCHECK_SUMMARY

# Only exit 0 with the verdict EQUIVALENT passes. The outer time-out stands
# above the job's own budget, for a hang that the budget misses.
# $(call eqcheck_run,DIR,WALL)
define eqcheck_run
	@cd "$$(realpath $(1))" || exit 1; \
	  rm -f report.json eqcheck.log; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $$(($(2) + 300)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  echo "eqcheck: exit $$status after $$(($$(date +%s) - start)) s"; \
	  grep -i 'verdict' eqcheck.out | tail -1 | cut -c1-800; \
	  python3 -c "$$EQCHECK_SUMMARY" || status=1; \
	  [ $$status -eq 0 ] || { echo "eqcheck: FAIL, no proof, see $(1)/eqcheck.out"; exit 1; }
endef

# ==============================================================================
# Step equivalence-routed: routed netlist against the synthesized netlist
# ==============================================================================

# Both sides are gate-level and keep every register name of synthesis, so
# the registers are paired by name and compared from any state. scan_en at 0
# takes the scan muxes and chains out. Clock tree, hold and repair buffers
# and resized cells are plain logic to the checker, and clock-gate copies
# (*_copy1 ..) stand for their original.
$(EQCHECK_ROUTED_DIR)/in/golden.v: $(EQUIVALENCE_SYNTH) $(PROJECT_DIR)/scripts/netlist_copy.py
	@mkdir -p $(dir $@)
	python3 $(PROJECT_DIR)/scripts/netlist_copy.py $< $@ --top rcmp --port scan_out \
	  $(EQCHECK_PHYSICAL_OPTIONS)

# Spare cells, where a layout has them, are tied off and drive nothing, so
# they leave the routed copy with the physical cells. After a metal-only
# fix, EQCHECK_KEEP_USED_SPARES = 1 keeps those that it wired into the logic.
EQCHECK_SPARE ?=
EQCHECK_KEEP_USED_SPARES ?=

$(EQCHECK_ROUTED_DIR)/in/net.v: $(EQUIVALENCE_ROUTED) $(PROJECT_DIR)/scripts/netlist_copy.py
	@mkdir -p $(dir $@)
	python3 $(PROJECT_DIR)/scripts/netlist_copy.py $< $@ --top rcmp --port scan_out \
	  $(EQCHECK_PHYSICAL_OPTIONS) $(if $(EQCHECK_SPARE),--spare $(EQCHECK_SPARE)) \
	  $(if $(EQCHECK_KEEP_USED_SPARES),--keep-used-spares)

$(EQCHECK_ROUTED_DIR)/job.yaml: $(TOOLS_DIR)/eqcheck_routed.yaml $(TOOLS_DIR)/equivalence.mk
	$(call eqcheck_job,$<,$(EQCHECK_ROUTED_WALL))

equivalence-routed: $(EQCHECK_ROUTED_DIR)/in/golden.v $(EQCHECK_ROUTED_DIR)/in/net.v \
                    $(EQCHECK_ROUTED_DIR)/in/lib/unpacked $(EQCHECK_ROUTED_DIR)/job.yaml
	@echo "eqcheck: $(EQUIVALENCE_ROUTED) against $(EQUIVALENCE_SYNTH)"
	$(call eqcheck_run,$(EQCHECK_ROUTED_DIR),$(EQCHECK_ROUTED_WALL))
	@echo "eqcheck: PASS, the routed netlist equals the synthesized netlist"

# ==============================================================================
# Step equivalence-synth: synthesized netlist against the RTL
# ==============================================================================

EQCHECK_SYNTH_IN = $(EQCHECK_SYNTH_DIR)/in

# Synthesis again, for its inner stages. The netlist of this run is compared
# with the one under test; a difference only weakens the hints, since
# eqcheck believes nothing in them.
$(EQCHECK_SYNTH_IN)/rcmp.v: $(SYNTH_INPUTS)
	@mkdir -p $(EQCHECK_SYNTH_IN)
	rm -rf $(EQCHECK_SYNTH_IN)/stages
	cp $(RCMP_SDC) $(EQCHECK_SYNTH_IN)/rcmp.sdc
	SYNTH_THREADS=$(EQCHECK_THREADS) SYNTH_STAGES_DIR=$(EQCHECK_SYNTH_IN)/stages \
	  $(SYNTHESIZE) $@ $(EQCHECK_SYNTH_IN)/rcmp.sdc $(LANES) $(RTL_FILES) > $(EQCHECK_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQCHECK_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	test -s $(EQCHECK_SYNTH_IN)/stages/hints.lec || { echo "eqcheck: synthesis wrote no stages"; rm -f $@; exit 1; }

# Reference without scan_out, which the RTL ties to zero
$(EQCHECK_SYNTH_IN)/ref.v: $(RTL_FILES) $(EQCHECK_SYNTH_IN)/lib/unpacked
	@mkdir -p $(EQCHECK_SYNTH_IN)
	$(GATESYN) ref --top rcmp -G LANES=$(LANES) $(addprefix --lib $(EQCHECK_SYNTH_IN)/lib/,$(EQCHECK_LIB_NAMES)) \
	  --remove-port scan_out --findings $(EQCHECK_SYNTH_IN)/ref.findings --threads $(EQCHECK_THREADS) \
	  -o $@ $(RTL_FILES) > $(EQCHECK_SYNTH_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_SYNTH_DIR)/ref.log; rm -f $@; exit 1; }

# Netlist copy with the scan outputs as inner wires
$(EQCHECK_SYNTH_IN)/net.v: $(EQUIVALENCE_SYNTH) $(PROJECT_DIR)/scripts/netlist_copy.py
	@mkdir -p $(EQCHECK_SYNTH_IN)
	python3 $(PROJECT_DIR)/scripts/netlist_copy.py $< $@ --top rcmp --port scan_out \
	  $(EQCHECK_PHYSICAL_OPTIONS)

$(EQCHECK_SYNTH_DIR)/job.yaml: $(TOOLS_DIR)/eqcheck_synth.yaml $(TOOLS_DIR)/equivalence.mk
	$(call eqcheck_job,$<,$(EQCHECK_SYNTH_WALL))

equivalence-synth: $(EQCHECK_SYNTH_IN)/rcmp.v $(EQCHECK_SYNTH_IN)/ref.v $(EQCHECK_SYNTH_IN)/net.v \
                   $(EQCHECK_SYNTH_IN)/lib/unpacked $(EQCHECK_SYNTH_DIR)/job.yaml
	@echo "eqcheck: $(EQUIVALENCE_SYNTH) against the RTL"
	@cmp -s $(EQCHECK_SYNTH_IN)/rcmp.v $(EQUIVALENCE_SYNTH) \
	  && echo "eqcheck: the hints come from this same netlist" \
	  || echo "eqcheck: the hints come from another synthesis run, they may guide less"
	@grep -v '^\(wire\|module\|memory\|file\|box\) ' $(EQCHECK_SYNTH_IN)/ref.findings | sed 's/^/eqcheck: reference finding: /' || true
	$(call eqcheck_run,$(EQCHECK_SYNTH_DIR),$(EQCHECK_SYNTH_WALL))
	@echo "eqcheck: PASS, the synthesized netlist equals the RTL"

# ==============================================================================
# Both steps
# ==============================================================================

# The chain holds only where both steps read the same synthesized netlist.
# The steps run one after the other, each on the job's thread count.
.NOTPARALLEL: equivalence

equivalence: equivalence-routed equivalence-synth
	cmp $(EQCHECK_ROUTED_DIR)/in/golden.v $(EQCHECK_SYNTH_IN)/net.v
	@echo "eqcheck: PASS, $(EQUIVALENCE_ROUTED) equals the RTL through $(EQUIVALENCE_SYNTH)"
