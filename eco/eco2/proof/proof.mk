# ==============================================================================
# proof.mk : ring-unit proof and bound bench checks of ECO 2
# ==============================================================================

ECO2_PROOF_SRC   ?= $(ECO2_SRC)
ECO2_PROOF_DIR    = $(ECO2_DIR)/proof
ECO2_PROOF_RTL    = rcmp_ring rcmp_ring_node rcmp_mirror rcmp_status rcmp_sync rcmp_reset_sync
ECO2_CHECKS_DIR   = $(ECO2_DIR)/ring_checks
ECO2_CHECKS_FILES = $(ECO2_SRC)/tb/rcmp_ring_checks.sv $(ECO2_SRC)/tb/rcmp_mirror_checks.sv
ECO2_CHECKS_RUNS  = $(shell python3 -c 'import json, sys; print(" ".join(p.replace(" ", ",") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(PROJECT_DIR)/eco/eco2/design.json)

.PHONY: eco2-proof eco2-ring-checks

# ==============================================================================
# Proof of the clear transfer premise
# ==============================================================================

# Both tasks must end in PASS: an undecided or timed-out proof fails too.
eco2-proof: $(ECO2_STAMPS)/src
	rm -rf $(ECO2_PROOF_DIR) && mkdir -p $(ECO2_PROOF_DIR)/rtl
	cp $(PROJECT_DIR)/eco/eco2/proof/rcmp_ring_premise.sby $(PROJECT_DIR)/eco/eco2/proof/*.sv $(ECO2_PROOF_DIR)/
	cp $(addprefix $(ECO2_PROOF_SRC)/rtl/,$(addsuffix .sv,$(ECO2_PROOF_RTL))) $(ECO2_PROOF_DIR)/rtl/
	cd $(ECO2_PROOF_DIR) && sby -f rcmp_ring_premise.sby prove cover > sby.log 2>&1 || { grep -E 'summary|DONE' sby.log; exit 1; }
	@for task in prove cover; do \
	  grep -q '^PASS' $(ECO2_PROOF_DIR)/rcmp_ring_premise_$$task/status || { echo "eco2-proof: $$task did not pass"; exit 1; }; \
	done
	@grep -E 'DONE|Elapsed clock' $(ECO2_PROOF_DIR)/sby.log

# ==============================================================================
# Bench with the bound checks
# ==============================================================================

# The sign-off bench reaches no signal inside the design, so the checks
# bound into rcmp_ring and rcmp_mirror run in this build of the bench alone.
eco2-ring-checks: $(ECO2_STAMPS)/src
	rm -rf $(ECO2_CHECKS_DIR) && mkdir -p $(ECO2_CHECKS_DIR)
	$(VERILATOR_BENCH) --timescale 1ns/1ps --top-module rcmp_tb --Mdir $(ECO2_CHECKS_DIR)/obj -o bench \
	  --x-initial unique --x-assign unique \
	  $(ECO2_RTL) $(wildcard $(ECO2_SRC)/tb/macros/*.sv $(ECO2_SRC)/tb/cells/*.sv) \
	  $(ECO2_SRC)/tb/rcmp_tb.sv $(ECO2_CHECKS_FILES) \
	  > $(ECO2_CHECKS_DIR)/build.log 2>&1 || { tail -20 $(ECO2_CHECKS_DIR)/build.log; exit 1; }
	@for run in $(ECO2_CHECKS_RUNS); do \
	  log=$(ECO2_CHECKS_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  $(ECO2_CHECKS_DIR)/obj/bench +verilator+rand+reset+2 $$(echo $$run | tr ',' ' ') +period_ns=0.667 > $$log 2>&1; \
	  grep -v '^- ' $$log | grep -v '^$$' | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log \
	    || { echo "$$run: failed"; grep -m3 'BENCH FAIL' $$log; exit 1; }; \
	  echo "$$run: BENCH PASS"; \
	done
