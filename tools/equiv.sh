#!/bin/bash
# =============================================================================
# equiv.sh  eqcheck proof of one level's last netlist
# =============================================================================

set -euo pipefail

# -----------------------------------------------------------------------------
# Working folder
# -----------------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder and reads everything from in/ below it.

work=$(realpath -m "$WORK_DIR")
tools=$(realpath "$(dirname "$0")")
libraries=$(realpath $REF_LIB_FILES)
rm -rf "$work"
mkdir -p "$work/in" "$work/synth/reports"

# -----------------------------------------------------------------------------
# Synthesis stages
# -----------------------------------------------------------------------------
# The flow's synthesis again, with -stages. Its netlist should equal the
# flow's synth.v; if not, the layout was built from older RTL.

echo "equiv $LEVEL: synthesis stages"
env BUILD_DIR="$work/synth" STAGES_DIR="$work/in/stages" \
  gatesyn "$tools/equiv_synth.tcl" > "$work/synth.log" 2>&1 \
  || { tail -n 20 "$work/synth.log"; exit 1; }
if ! cmp -s "$work/synth/synth.v" "$FLOW_SYNTH"; then
  echo "equiv $LEVEL: note: $FLOW_SYNTH differs from a synthesis of the present RTL"
fi

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

echo "equiv $LEVEL: reference"
ref_args=(--top "$TOP" --findings "$work/in/ref.findings" -o "$work/in/ref.v")
for parameter in $PARAMETERS; do ref_args+=(-G "$parameter"); done
for define in $DEFINES;       do ref_args+=(-D "$define"); done
for lib in $libraries;         do ref_args+=(--lib "$lib"); done
for port in $SCAN_OUTPUTS;    do ref_args+=(--remove-port "$port"); done
gatesyn ref "${ref_args[@]}" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; exit 1; }

# An x, undriven net or case pragma of the RTL may take any value in the
# netlist, as synthesis allows; otherwise the netlist must match every x.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv $LEVEL: golden_x dont_care, for these findings:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
fi

# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------
# A stage without a netlist of its own gets one written from its database.
# The copy loses the scan outputs, which the reference lacks.

netlist=$NETLIST
if [ ! -f "$netlist" ] && [ -n "${NETLIST_GIVEN:-}" ]; then
  echo "equiv $LEVEL: no netlist $netlist" >&2
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "equiv $LEVEL: netlist of $DATABASE"
  env DATABASE="$DATABASE" NETLIST="$work/layout.v" \
    laypnr -no_init -no_splash -threads "$THREADS" -exit "$WRITE_NETLIST" > "$work/layout.log" 2>&1 \
    || { tail -n 20 "$work/layout.log"; exit 1; }
  netlist=$work/layout.v
fi
echo "equiv $LEVEL: candidate $netlist"
awk -v ports="$SCAN_OUTPUTS" -f "$tools/equiv_ports.awk" "$netlist" > "$work/in/net.v"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
# scan_en is held low, so the netlist is compared in functional mode. Several
# clocks need the control rule off; crossings are then left to sign-off.

quoted() {
  local list="" item
  for item in "$@"; do list="$list${list:+, }'$item'"; done
  echo "[$list]"
}
constants=""
for port in $SCAN_HOLD; do constants="$constants${constants:+, }$port: 0"; done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quoted $libraries)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted $CLOCKS)"
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {$constants}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $WALL_S"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# -----------------------------------------------------------------------------
# Parameters
# -----------------------------------------------------------------------------
# The flow may set a parameter of the level's top, or a macro of the RTL's
# headers. The proof then holds for the RTL at that value, and the RTL as
# written differs until its default agrees, which the last step below reports
# as a failure.

top_file=$(grep -l "^ *module *$TOP\b" $RTL_FILES | head -n 1)
disagreements=""
for parameter in $PARAMETERS; do
  name=${parameter%%=*}
  value=${parameter#*=}
  default=$(sed -n "s/^ *parameter *$name *= *\([^ ,;)]*\).*/\1/p" "$top_file" | head -n 1)
  if [ "$default" != "$value" ]; then
    disagreements="$disagreements $name=$value (RTL default ${default:-none})"
  fi
done
headers=$(for file in $RTL_FILES; do dirname "$file"; done | sort -u | sed 's|$|/*.vh|')
for define in $DEFINES; do
  name=${define%%=*}
  value=${define#*=}
  default=$(cat $headers 2>/dev/null | sed -n "s/^ *\`define *$name  *\([^ ]*\).*/\1/p" | head -n 1)
  if [ "$default" != "$value" ]; then
    disagreements="$disagreements $name=$value (RTL default ${default:-none})"
  fi
done

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget,
# 3 to 5 a refused input or a tool fault.

echo "equiv $LEVEL: eqcheck in $work"
status=0
(cd "$work" && /usr/bin/time -f '%e s, %M kB' -o time.txt eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Verdict' "$work/run.log" "$work/eqcheck.log" 2>/dev/null | tail -n 1 || true
echo "equiv $LEVEL: exit $status, $(cat "$work/time.txt" | tail -n 1)"
if [ $status -ne 0 ]; then
  grep -hiE 'differ|not equivalent|refus|error' "$work/run.log" | head -n 20 || true
  exit $status
fi
if [ -n "$disagreements" ]; then
  echo "equiv $LEVEL: FAIL: proved at$disagreements; the RTL as written differs"
  exit 1
fi
