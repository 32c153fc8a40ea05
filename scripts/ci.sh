#!/usr/bin/env bash
# =============================================================================
# ci.sh  every check of a landing, with a count of passes and failures
# =============================================================================
# Each step is a make target. Independent steps run side by side in groups;
# a step whose inputs failed still runs and fails in its own right.

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# $1 name, rest: command; output into build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s): see $log_dir/$name.log"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Start steps in the background; each writes its verdict to a file
start() {
  local name
  for name in "$@"; do
    ( step "$name" make --no-print-directory THREADS="$threads" "ci-$name" > "$log_dir/$name.verdict" ) &
    pids+=($!)
  done
}

# Wait for the steps started and count their verdicts
finish() {
  local name
  wait "${pids[@]}"
  pids=()
  for name in "$@"; do
    cat "$log_dir/$name.verdict"
    if grep -q '^PASS' "$log_dir/$name.verdict"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

# Run a group of steps in parallel
group() {
  start "$@"
  finish "$@"
}

# Coverage and mutants need only the sources and run beside the layouts
pids=()
start mutants-oqm_bank mutants-vireo_oqm
background=("${pids[@]}")
pids=()

# Function of both levels, and the layout of the bank
group lock function-oqm_bank function-vireo_oqm layout-oqm_bank

# Layout of the top on the bank's views, then the checks on placed and routed designs
group layout-vireo_oqm
group early-oqm_bank early-vireo_oqm floorplan-check equiv-oqm_bank equiv-vireo_oqm
group scan-sim-oqm_bank scan-sim-vireo_oqm reset-sim unit-tests
group routed-oqm_bank routed-vireo_oqm ir-layers

pids=("${background[@]}")
finish mutants-oqm_bank mutants-vireo_oqm

echo
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
