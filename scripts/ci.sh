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

# Steps that need only the sources start at once and run beside the
# layouts: lock, function, coverage and mutants of both levels, the reset
# simulation, the entries runs and the unit benches. The mutants of the top
# are the longest.
pids=()
sources=(lock function-oqm_bank function-vireo_oqm mutants-oqm_bank mutants-vireo_oqm reset-sim entries-sim unit-tests)
start "${sources[@]}"
source_pids=("${pids[@]}")
pids=()

# The bank's layout, then its checks beside the top's layout, which reads
# only the bank's views
group layout-oqm_bank
bank_checks=(early-oqm_bank equiv-oqm_bank scan-sim-oqm_bank routed-oqm_bank)
start "${bank_checks[@]}"
bank_pids=("${pids[@]}")
pids=()
group layout-vireo_oqm

# The checks on the top's placed and routed layout
group early-vireo_oqm floorplan-check equiv-vireo_oqm scan-sim-vireo_oqm routed-vireo_oqm ir-layers

pids=("${bank_pids[@]}")
finish "${bank_checks[@]}"
pids=("${source_pids[@]}")
finish "${sources[@]}"

echo
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
