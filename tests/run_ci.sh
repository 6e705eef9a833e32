#!/usr/bin/env bash
# ============================================================================
# run_ci.sh : every continuous-integration step, with a closing count
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
misses=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A listed miss: a check that fails on this design and stays in. It counts
# as a failure once it passes, so that the list is kept true.
listed_miss() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name (listed miss)"
  if "$@"; then
    failed=$((failed + 1))
    failures+=("$name passes and is still listed as a miss")
    echo "=== $name: passes, listed as a miss ($((SECONDS - start)) s)"
  else
    misses+=("$name")
    echo "=== $name: fails as listed ($((SECONDS - start)) s)"
  fi
}

signoff_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" "$@" > "$log" 2>&1
  local status=$?
  tail -12 "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)"
}

mkdir -p build/ci

# Free space
# The build takes about 14 GB, and a full disk fails every later step.
echo "free space: $(df -h --output=avail . | tail -1 | tr -d ' ')"

# Netlists of this build
# Both equivalence steps read the same synthesized netlist, so that the
# routed netlist is proved equal to the RTL through it.
netlists=(EQUIVALENCE_SYNTH="$PWD/build/rcmp/synth/rcmp.v" EQUIVALENCE_ROUTED="$PWD/build/rcmp/results/6_final.v")

# Function
step "reference model"       make --no-print-directory model-test
step "generated cases"       make --no-print-directory cases-check
step "sign-off function"     signoff_step signoff/rcmp.toml build/ci/function.log --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function
step "eight-lane simulation" make --no-print-directory sim-lanes8
step "four-state reset"      make --no-print-directory xcheck
step "four-state bench"      make --no-print-directory bench-four-state bench-four-state-lanes8

# Implementation
step "synthesis to GDS"      make --no-print-directory final def picture
step "synthesis equivalence" make --no-print-directory equivalence-synth "${netlists[@]}"
step "routed equivalence"    make --no-print-directory equivalence-routed "${netlists[@]}"
step "early sign-off"        signoff_step signoff/rcmp.toml build/ci/early.log --early build/rcmp/place/rcmp.def --out build/signoff/early
step "floorplan targets"     make --no-print-directory checks
step "routed cell shares"    make --no-print-directory routed-checks
step "scan flush"            make --no-print-directory scan-flush
step "port register window"  make --no-print-directory clock-report
step "scan_en in shift"      make --no-print-directory scan-enable scan-enable-fault
step "bank latency"          make --no-print-directory bank-latency
step "hand-off views"        make --no-print-directory handoff
step "routed timing"         signoff_step signoff/rcmp.toml build/ci/timing.log --only slack,electrical -j 8 --out build/signoff/timing

# ECO 1 on release 1.1's routed design
step "ECO sources"           make --no-print-directory eco-src
step "ECO function"          signoff_step signoff/rcmp_eco1.toml build/ci/eco_function.log \
                               --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/eco_function
step "ECO layout"            make --no-print-directory eco-final
step "ECO equivalence"       make --no-print-directory eco-equivalence
step "ECO own checks"        make --no-print-directory eco-routed-checks eco-scan-flush eco-clock-report eco-bank-latency
step "ECO scan_en in shift"  make --no-print-directory eco-scan-enable
step "ECO routed timing"     signoff_step signoff/rcmp_eco1.toml build/ci/eco_timing.log \
                               --only slack,electrical -j 8 --out build/signoff/eco_timing

# ECO 2, metal only, on release 1.2's routed design
step "ECO 2 sources"         make --no-print-directory eco2-src
step "ECO 2 function"        signoff_step signoff/rcmp_eco2.toml build/ci/eco2_function.log \
                               --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/eco2_function
step "ECO 2 ring-unit proof" make --no-print-directory eco2-proof
step "ECO 2 bound ring checks" make --no-print-directory eco2-ring-checks
step "ECO 2 layout"          make --no-print-directory eco2-final
step "ECO 2 equivalence"     make --no-print-directory eco2-equivalence
step "ECO 2 own checks"      make --no-print-directory eco2-routed-checks eco2-scan-flush eco2-clock-report eco2-bank-latency
step "ECO 2 scan_en in shift" make --no-print-directory eco2-scan-enable
step "ECO 2 frozen layout and routed timing" \
                             signoff_step signoff/rcmp_eco2.toml build/ci/eco2_timing.log \
                               --only frozen,slack,electrical -j 8 --out build/signoff/eco2_timing

# 1.6 GHz grade
step "grade sources"         make --no-print-directory speed-src
step "flag clear unit test"  make --no-print-directory status-clear status-clear-fault
step "grade function"        signoff_step signoff/rcmp_1600.toml build/ci/speed_function.log \
                               --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/speed_function
step "grade lockstep"        make --no-print-directory speed-lockstep speed-lockstep-fault
step "grade four-state"      make --no-print-directory speed-xcheck speed-bench-four-state
step "grade layout"          make --no-print-directory speed-final speed-def
step "grade early sign-off"  make --no-print-directory speed-early
step "grade equivalence"     make --no-print-directory speed-equivalence
step "grade own checks"      make --no-print-directory speed-checks speed-routed-checks speed-scan-flush \
                               speed-bank-latency speed-egress-ready
step "grade port register window" make --no-print-directory speed-clock-report
step "grade scan_en in shift" make --no-print-directory speed-scan-enable

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
for name in "${misses[@]}"; do
  echo "listed miss: $name"
done
echo "$passed passed, $failed failed, ${#misses[@]} listed misses"
[ $failed -eq 0 ]
