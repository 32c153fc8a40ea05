#!/usr/bin/env bash
# =============================================================================
# signoff_all.sh  every level built, signed off and measured
# =============================================================================
# Each step runs whether or not the steps before it passed, and leaves its
# output in build/signoff/steps/NAME.log and its exit code in NAME.exit.
# scripts/signoff_summary.py then judges the steps and the two reports.

set -uo pipefail
cd "$(dirname "$0")/.."

# The thread count of CI, so that make reuses the stages that CI built
threads=8
steps_dir=build/signoff/steps
rm -rf "$steps_dir"
mkdir -p "$steps_dir"

# $1 name, rest: command
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "step $name: $*"
  "$@" > "$steps_dir/$name.log" 2>&1
  local status=$?
  echo "$status" > "$steps_dir/$name.exit"
  echo "step $name: exit $status ($((SECONDS - start)) s)"
}

build() {
  make --no-print-directory THREADS=$threads "$@"
}

# -----------------------------------------------------------------------------
# Layout of every level
# -----------------------------------------------------------------------------

step views-oqm_bank build views-oqm_bank

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The bank's whole run starts once the bank is built, beside the top's
# layout, and the top's whole run once both have ended: its levels check
# reads the bank's run in build/signoff/oqm_bank. Run beside each other on
# 47 GB, the two whole runs of release 1.0 ran out of memory and the kernel
# ended the bank's. A report left from an earlier run is removed first, so
# that a run that cannot start leaves no report to be read.

rm -f build/signoff/oqm_bank/report.json build/signoff/vireo_oqm/report.json
step signoff-oqm_bank signoff run signoff/oqm_bank.toml --record &
bank_run=$!
step all build all
wait "$bank_run"
step signoff-vireo_oqm signoff run signoff/vireo_oqm.toml --record

# -----------------------------------------------------------------------------
# Own scripts
# -----------------------------------------------------------------------------
# The bank's floorplan check gives bank_utilization. Its make rule shows the
# failed lines alone, so the summary reads the check's own log. The flat
# table and the bank's part of the drop run when the build has them.

own_steps=(check-floorplan-oqm_bank=build/oqm_bank/logs/check_floorplan.log
           check-floorplan-vireo_oqm=build/vireo_oqm/logs/check_floorplan.log
           scan-sim-oqm_bank scan-sim-vireo_oqm reset-sim flat-timing measure-oqm_bank measure-vireo_oqm)
for entry in "${own_steps[@]}"; do
  if [[ $entry == *=* ]]; then
    rm -f "${entry#*=}"
  fi
  step "${entry%%=*}" build "${entry%%=*}"
done

step flat-table build flat-table
own_steps+=(flat-table)
step ir-layers build IR_REQUIRE_BANK=1 IR_POWER=instances ir-layers
step unit-tests build unit-tests
own_steps+=(ir-layers unit-tests)

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

python3 scripts/signoff_summary.py --steps "$steps_dir" --pending signoff/pending \
  --out build/signoff/summary.txt \
  --build views-oqm_bank all \
  --signoff oqm_bank=build/signoff/oqm_bank/report.json vireo_oqm=build/signoff/vireo_oqm/report.json \
  --own "${own_steps[@]}"
