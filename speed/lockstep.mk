# ==============================================================================
# lockstep.mk : release 1.3 and grade RTL in lockstep
# ==============================================================================

# Both RTL copies run side by side in the locked bench, on the same inputs,
# with every output compared just before each rising edge of clk and
# ring_clk. The bench sees the grade's copy.

# folders and settings
LOCKSTEP_DIR         = $(SPEED_DIR)/lockstep
LOCKSTEP_FAULT_DIR   = $(SPEED_DIR)/lockstep_fault
LOCKSTEP_FAULT       = $(SPEED_HOME)/faults/lockstep_delay_desc_valid.patch
LOCKSTEP_FAULT_TESTS = workload scheduler
LOCKSTEP_JOBS        = 3
LOCKSTEP_TIMEOUT     = 900
LOCKSTEP_COMMA      := ,

# design file entries
lockstep_json = $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda entry, key: entry[key], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
  print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

LOCKSTEP_RELEASE_JSON  = $(PROJECT_DIR)/eco/eco2/design.json
LOCKSTEP_GRADE_JSON    = $(SPEED_HOME)/design.json
LOCKSTEP_RELEASE_RTL   = $(addprefix $(PROJECT_DIR)/,$(call lockstep_json,$(LOCKSTEP_RELEASE_JSON),files))
LOCKSTEP_GRADE_RTL     = $(addprefix $(PROJECT_DIR)/,$(call lockstep_json,$(LOCKSTEP_GRADE_JSON),files))
LOCKSTEP_RELEASE_BENCH = $(addprefix $(PROJECT_DIR)/,$(call lockstep_json,$(LOCKSTEP_RELEASE_JSON),bench.files))
LOCKSTEP_BENCH         = $(addprefix $(PROJECT_DIR)/,$(call lockstep_json,$(LOCKSTEP_GRADE_JSON),bench.files))
LOCKSTEP_BENCH_TOP     = $(call lockstep_json,$(LOCKSTEP_GRADE_JSON),bench.top)
LOCKSTEP_DATA          = $(PROJECT_DIR)/$(firstword $(call lockstep_json,$(LOCKSTEP_GRADE_JSON),bench.data))

# run plusargs, commas for spaces
LOCKSTEP_RUNS = $(shell python3 -c 'import json, sys; \
  print(" ".join(",".join(run.split()) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(LOCKSTEP_GRADE_JSON))

# fault runs and patched copy
LOCKSTEP_FAULT_RUNS = $(foreach test,$(LOCKSTEP_FAULT_TESTS),$(filter +test=$(test)$(LOCKSTEP_COMMA)%,$(LOCKSTEP_RUNS)))
LOCKSTEP_FAULT_RTL  = $(patsubst $(SPEED_SRC)/%,$(LOCKSTEP_FAULT_DIR)/src/%,$(LOCKSTEP_GRADE_RTL))

.PHONY: speed-lockstep speed-lockstep-fault

# ==============================================================================
# Build
# ==============================================================================

# build in $(1), grade RTL $(2)
# Both copies instantiate the grade's SRAM and clock gate models, so these
# must equal release 1.3's, and so must the bench.
define lockstep_build
	@diff -r $(ECO2_SRC)/tb/macros $(SPEED_SRC)/tb/macros > /dev/null \
	  && diff -r $(ECO2_SRC)/tb/cells $(SPEED_SRC)/tb/cells > /dev/null \
	  || { echo "lockstep: SRAM or cell models of the grade differ from release 1.3's"; exit 1; }
	@test -n "$(strip $(LOCKSTEP_BENCH))" && test -n "$(strip $(LOCKSTEP_RUNS))" \
	  || { echo "lockstep: no bench files or runs in $(LOCKSTEP_GRADE_JSON)"; exit 1; }
	@cmp -s $(LOCKSTEP_RELEASE_BENCH) $(LOCKSTEP_BENCH) \
	  || { echo "lockstep: the grade's bench differs from release 1.3's"; exit 1; }
	@test -d $(LOCKSTEP_DATA) || { echo "lockstep: no bench data in $(LOCKSTEP_DATA)"; exit 1; }
	$(PYTHON) $(PROJECT_DIR)/scripts/lockstep.py generate --out $(1)/sources \
	  --release $(LOCKSTEP_RELEASE_RTL) --grade $(2) \
	  --models $(SPEED_SRC)/tb/macros/*.sv $(SPEED_SRC)/tb/cells/*.sv --bench $(LOCKSTEP_BENCH)
	@mkdir -p $(1)/run/tests && ln -sfn $(LOCKSTEP_DATA) $(1)/run/tests/cases
	@start=$$(date +%s); \
	$(VERILATOR_BENCH) --top-module $(LOCKSTEP_BENCH_TOP) --Mdir $(1)/obj -o bench -f $(1)/sources/sources.f \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
	echo "lockstep build: $$(( $$(date +%s) - start )) s, log $(1)/build.log"
endef

# ==============================================================================
# Lockstep runs
# ==============================================================================

# every listed run
# Each must print BENCH PASS and no BENCH FAIL, with every output equal.
speed-lockstep: $(ECO2_STAMPS)/src $(SPEED_STAMPS)/src
	rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_DIR)
	$(call lockstep_build,$(LOCKSTEP_DIR),$(LOCKSTEP_GRADE_RTL))
	$(PYTHON) $(PROJECT_DIR)/scripts/lockstep.py run --binary $(LOCKSTEP_DIR)/obj/bench \
	  --folder $(LOCKSTEP_DIR)/run --jobs $(LOCKSTEP_JOBS) --timeout $(LOCKSTEP_TIMEOUT) --runs $(LOCKSTEP_RUNS)

# ==============================================================================
# Fault check
# ==============================================================================

# desc_valid one cycle late
# The grade's RTL is copied and patched apart from build/speed/src. The
# check passes only when each run stops on the lockstep message.
speed-lockstep-fault: $(ECO2_STAMPS)/src $(SPEED_STAMPS)/src
	rm -rf $(LOCKSTEP_FAULT_DIR) && mkdir -p $(LOCKSTEP_FAULT_DIR)/src
	cp -r $(SPEED_SRC)/rtl $(LOCKSTEP_FAULT_DIR)/src/
	patch -s -p1 -d $(LOCKSTEP_FAULT_DIR)/src < $(LOCKSTEP_FAULT)
	@diff -rq $(SPEED_SRC)/rtl $(LOCKSTEP_FAULT_DIR)/src/rtl > /dev/null; test $$? -eq 1 \
	  || { echo "lockstep fault: the patch changed no RTL file"; exit 1; }
	@test -z "$(filter-out $(LOCKSTEP_FAULT_DIR)/src/%,$(LOCKSTEP_FAULT_RTL))" \
	  || { echo "lockstep fault: grade files outside the patched copy"; exit 1; }
	@test -n "$(strip $(LOCKSTEP_FAULT_RUNS))" \
	  || { echo "lockstep fault: no runs of $(LOCKSTEP_FAULT_TESTS) in $(LOCKSTEP_GRADE_JSON)"; exit 1; }
	$(call lockstep_build,$(LOCKSTEP_FAULT_DIR),$(LOCKSTEP_FAULT_RTL))
	$(PYTHON) $(PROJECT_DIR)/scripts/lockstep.py run --binary $(LOCKSTEP_FAULT_DIR)/obj/bench \
	  --folder $(LOCKSTEP_FAULT_DIR)/run --jobs $(LOCKSTEP_JOBS) --timeout $(LOCKSTEP_TIMEOUT) \
	  --runs $(LOCKSTEP_FAULT_RUNS) --expect-difference
