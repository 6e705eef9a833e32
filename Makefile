# ==============================================================================
# Makefile : build, test and sign-off targets of rcmp
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/tools/equivalence.mk
include $(PROJECT_DIR)/eco/eco1.mk
include $(PROJECT_DIR)/eco/eco2/eco2.mk
include $(PROJECT_DIR)/speed/speed.mk

PYTHON      ?= python3
SIGNOFF     ?= signoff
CONFIG       = signoff/rcmp.toml
PLACED_DEF   = $(BUILD_DIR)/place/rcmp.def
CHECK_DIR    = $(BUILD_DIR)/checks

.PHONY: all test model-test cases-check sim-lanes8 xcheck bench-four-state bench-four-state-lanes8 \
        bench coverage early checks routed-checks scan-flush signoff clean

all: def picture handoff route-picture eco-start-def eco-final eco-handoff eco2-synth eco2-final eco2-handoff eco2-picture \
     speed-def speed-final speed-handoff speed-picture

# ==============================================================================
# Reference model and test cases
# ==============================================================================

model-test:
	$(PYTHON) -m pytest -q model

# The committed cases must equal what the generator writes now.
cases-check:
	rm -rf $(BUILD_DIR)/cases && mkdir -p $(BUILD_DIR)/cases
	$(PYTHON) tests/gen_cases.py --out $(BUILD_DIR)/cases
	diff -r tests/cases $(BUILD_DIR)/cases

# ==============================================================================
# Own simulations
# ==============================================================================

SIM_DIR    = $(BUILD_DIR)/sim
RTL_SIM    = $(RTL_FILES) $(wildcard tb/macros/*.sv tb/cells/*.sv)
BENCH_SIM  = $(filter-out tb/pending,$(wildcard tb/*.sv))
LANES8_RUNS = workload backpressure recovery errors oneline_burst onezero_guard \
              reset_main reset_ring scheduler

# The bench at eight lanes, on a subset of its runs. The bench leaves the
# design's parameters alone, so a copy of the top with the other default
# stands in for rtl/rcmp.sv here.
LANES8_DIR = $(SIM_DIR)/lanes8

$(LANES8_DIR)/rcmp.sv: rtl/rcmp.sv
	mkdir -p $(LANES8_DIR)
	sed 's/parameter int LANES = 16/parameter int LANES = 8/' rtl/rcmp.sv > $@.new
	grep -q 'LANES = 8' $@.new
	mv $@.new $@

sim-lanes8: $(LANES8_DIR)/rcmp.sv
	$(VERILATOR_BENCH) --top-module rcmp_tb -GLANES=8 --Mdir $(LANES8_DIR)/obj -o lanes8 \
	  $(LANES8_DIR)/rcmp.sv $(filter-out %/rtl/rcmp.sv,$(RTL_SIM)) $(BENCH_SIM) \
	  > $(LANES8_DIR)/build.log 2>&1 || { tail -20 $(LANES8_DIR)/build.log; exit 1; }
	for run in $(LANES8_RUNS); do \
	  $(LANES8_DIR)/obj/lanes8 +test=$$run +seed=1 +period_ns=0.667 > $(LANES8_DIR)/$$run.log 2>&1; \
	  grep -qx "BENCH PASS" $(LANES8_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(LANES8_DIR)/$$run.log \
	    || { echo "lanes8 $$run: failed"; grep -m3 "BENCH FAIL" $(LANES8_DIR)/$$run.log; exit 1; }; \
	  echo "lanes8 $$run: BENCH PASS"; \
	done

# Four-state check that no control output is unknown after reset
xcheck:
	mkdir -p $(SIM_DIR)/xcheck
	$(FOUR_STATE_SIM) tests/xcheck_tb.sv $(RTL_SIM) > $(SIM_DIR)/xcheck/sim.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/xcheck/sim.log; exit 1; }
	tail -1 $(SIM_DIR)/xcheck/sim.log | grep -qx "BENCH PASS"

# Bench runs in the four-state simulator, each passing only with BENCH PASS
# as its last line. SRAM_START=x leaves the SRAM models four-state too, where
# a word never written reads X.
BENCH_TOP   := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(PROJECT_DIR)/design.json)
BENCH_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(PROJECT_DIR)/design.json)
MACROS      := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(PROJECT_DIR)/design.json)
SRAM_START  ?= random
FOUR_STATE_RUN = $(if $(filter x,$(SRAM_START)),$(FOUR_STATE_BENCH_X),$(FOUR_STATE_BENCH))
FOUR_STATE_DIR = $(SIM_DIR)/four_state_$(SRAM_START)

bench-four-state:
	$(PYTHON) scripts/bench_runs.py --simulator "$(FOUR_STATE_RUN)" --out $(FOUR_STATE_DIR)/bench \
	  --sources $(BENCH_FILES) $(RTL_SIM)

bench-four-state-lanes8: $(LANES8_DIR)/rcmp.sv
	$(PYTHON) scripts/bench_runs.py --simulator "$(FOUR_STATE_RUN) $(FOUR_STATE_LANES8)" --out $(FOUR_STATE_DIR)/lanes8 \
	  --tests $(LANES8_RUNS) --seed 1 \
	  --sources $(BENCH_FILES) $(LANES8_DIR)/rcmp.sv $(filter-out %/rtl/rcmp.sv,$(RTL_SIM))

# ==============================================================================
# Flag clear unit test
# ==============================================================================

# The status unit against a model of interface section 4.6, on the patched
# copies of releases 1.2 and 1.3 and of the grade. It meets a clear and an
# event of one flag in the same cycle in every seed, which the bench does
# only at some clock periods.
STATUS_CLEAR_DIR    = $(SIM_DIR)/status_clear
STATUS_CLEAR_SEEDS  = 1 2 3 4 5
STATUS_CLEAR_COPIES = eco1:$(ECO_SRC) eco2:$(ECO2_SRC) speed:$(SPEED_SRC)
STATUS_CLEAR_FAULT  = eco/faults/event_lost_on_clear.patch

.PHONY: status-clear status-clear-fault

status-clear: $(ECO_STAMPS)/src $(ECO2_STAMPS)/src $(SPEED_STAMPS)/src
	for copy in $(STATUS_CLEAR_COPIES); do \
	  name=$${copy%%:*}; source=$${copy#*:}; out=$(STATUS_CLEAR_DIR)/$$name; \
	  rm -rf $$out && mkdir -p $$out; \
	  $(VERILATOR_BENCH) --top-module status_clear_tb --Mdir $$out/obj -o status_clear \
	    tests/status_clear_tb.sv $$source/rtl/rcmp_status.sv > $$out/build.log 2>&1 \
	    || { tail -20 $$out/build.log; exit 1; }; \
	  for seed in $(STATUS_CLEAR_SEEDS); do \
	    $$out/obj/status_clear +seed=$$seed > $$out/seed$$seed.log 2>&1 \
	      && grep -qx "BENCH PASS" $$out/seed$$seed.log && ! grep -q "BENCH FAIL" $$out/seed$$seed.log \
	      || { echo "status clear $$name seed $$seed: failed"; tail -5 $$out/seed$$seed.log; exit 1; }; \
	    echo "status clear $$name seed $$seed: BENCH PASS, $$(grep -m1 "^collisions of" $$out/seed$$seed.log)"; \
	  done; \
	done

# The same test on release 1.3's copy with a planted fault that loses an
# event in the cycle of a clear must stop with BENCH FAIL.
status-clear-fault: $(ECO2_STAMPS)/src
	rm -rf $(STATUS_CLEAR_DIR)/fault && mkdir -p $(STATUS_CLEAR_DIR)/fault/rtl
	cp $(ECO2_SRC)/rtl/rcmp_status.sv $(STATUS_CLEAR_DIR)/fault/rtl/
	patch -s -p1 -d $(STATUS_CLEAR_DIR)/fault < $(STATUS_CLEAR_FAULT)
	$(VERILATOR_BENCH) --top-module status_clear_tb --Mdir $(STATUS_CLEAR_DIR)/fault/obj -o status_clear \
	  tests/status_clear_tb.sv $(STATUS_CLEAR_DIR)/fault/rtl/rcmp_status.sv > $(STATUS_CLEAR_DIR)/fault/build.log 2>&1 \
	  || { tail -20 $(STATUS_CLEAR_DIR)/fault/build.log; exit 1; }
	! $(STATUS_CLEAR_DIR)/fault/obj/status_clear +seed=1 > $(STATUS_CLEAR_DIR)/fault/seed1.log 2>&1
	grep -m1 "^BENCH FAIL" $(STATUS_CLEAR_DIR)/fault/seed1.log
	! grep -q "^BENCH PASS" $(STATUS_CLEAR_DIR)/fault/seed1.log

# ==============================================================================
# Scan
# ==============================================================================

# Flush test of every scan chain in the routed netlist
SCAN_DIR = $(BUILD_DIR)/scan

scan-flush: $(FINAL_DIR)/rcmp.gds
	$(PYTHON) scripts/scan_flush.py --netlist $(RESULTS)/6_final.v --chains $(SCAN_DIR)/chains.txt \
	  --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --sources tests/scan_flush_tb.sv $(wildcard tb/macros/*.sv) \
	  --simulator "$(SCAN_SIM)" --out $(SCAN_DIR)/flush

# ==============================================================================
# Sign-off
# ==============================================================================

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j 4 --out $(PROJECT_DIR)/build/signoff/coverage

early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)

checks: $(PLACED_DEF)
	$(PYTHON) scripts/floorplan_check.py $(PLACED_DEF) --config flow/config.mk
	$(PYTHON) scripts/region_util.py $(PLACED_DEF)
	$(PYTHON) scripts/slvt_share.py $(PLACED_DEF)

# Cell shares on the routed design
ROUTED_DEF = $(ROUTE_DIR)/final.def

routed-checks: $(ROUTED_DEF)
	$(PYTHON) scripts/region_util.py $(ROUTED_DEF)
	$(PYTHON) scripts/slvt_share.py $(ROUTED_DEF)

# The whole sign-off: every result built from the checkout, the own checks
# on the placed and routed design of release 1.1, of both ECOs and of the
# 1.6 GHz grade, then every sign-off check of the four configurations, one
# after the other.
# Each records its figures in runs/signoff.csv, a row set for each
# configuration. A configuration that fails does not stop the next one:
# every verdict is printed, and the target fails at the end if any failed.
SIGNOFF_ARGS     ?= -j 8 --record
ECO_CONFIG        = signoff/rcmp_eco1.toml
ECO_SIGNOFF_ARGS ?= -j 8 --record
ECO2_CONFIG       = signoff/rcmp_eco2.toml
ECO2_SIGNOFF_ARGS ?= -j 8 --record
SPEED_CONFIG      = signoff/rcmp_1600.toml
SPEED_SIGNOFF_ARGS ?= -j 8 --record
SIGNOFF_LOG_DIR   = $(PROJECT_DIR)/build/signoff/logs

signoff: all checks routed-checks scan-flush clock-report scan-enable scan-enable-fault bank-latency equivalence \
         eco-routed-checks eco-scan-flush eco-clock-report eco-scan-enable eco-bank-latency eco-equivalence \
         eco2-routed-checks eco2-scan-flush eco2-clock-report eco2-scan-enable eco2-bank-latency eco2-equivalence \
         speed-checks speed-routed-checks speed-scan-flush speed-clock-report speed-scan-enable speed-bank-latency speed-equivalence \
         speed-xcheck speed-egress-ready speed-lockstep speed-lockstep-fault
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@failed=""; \
	for run in "$(CONFIG) $(SIGNOFF_ARGS)" "$(ECO_CONFIG) $(ECO_SIGNOFF_ARGS)" "$(ECO2_CONFIG) $(ECO2_SIGNOFF_ARGS)" \
	           "$(SPEED_CONFIG) $(SPEED_SIGNOFF_ARGS)"; do \
	  set -- $$run; config=$$1; shift; \
	  log=$(SIGNOFF_LOG_DIR)/$$(basename $$config .toml).log; \
	  echo "$(SIGNOFF) run $$config $$* (log in $$log)"; \
	  $(SIGNOFF) run $$config "$$@" > $$log 2>&1; \
	  status=$$?; \
	  cat $$log; \
	  [ $$status -eq 0 ] && tail -1 $$log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	echo; \
	for config in $(CONFIG) $(ECO_CONFIG) $(ECO2_CONFIG) $(SPEED_CONFIG); do \
	  echo "$$config: $$(grep '^SIGNOFF' $(SIGNOFF_LOG_DIR)/$$(basename $$config .toml).log | tail -1)"; \
	done; \
	[ -z "$$failed" ] || { echo "sign-off failed:$$failed"; exit 1; }

clean:
	rm -rf $(BUILD_DIR)
