#!/usr/bin/env bash
# =============================================================================
# run.sh  build and run the top smoke tests in Verilator
# =============================================================================
set -euo pipefail

# With "units" only the three unit benches are built and run
scope=${1:-all}
case $scope in
  all|units) ;;
  *) echo "usage: $0 [units]" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/top_smoke
out=${OUT:-$root/build/top_smoke}
mkdir -p "$out"

# RTL names the RTL folder, DEFINES go to every bench (NO_PROBES leaves out
# the checks that read signals inside the block) and PLUSARGS to the block run
rtl=${RTL:-$root/rtl}
defines=()
for name in ${DEFINES:-}; do
  defines+=("+define+$name")
done

# The clock gate wrapper instantiates the kit cell, whose model is read from the kit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "missing kit cell models: $cells" >&2; exit 1; }

# build NAME TOP FILES...: compile one bench into $out/NAME
build() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing -j 4 --top-module "$top" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Mdir "$out/$name" "${defines[@]}" "$@" > "$out/$name.build.log" 2>&1 || { tail -40 "$out/$name.build.log"; exit 1; }
}

# Descriptor store, add tracker and move pool alone. Their generated C++ is
# split into small files so that the four build jobs share the compile.
split=(--output-split 4000)
build store desc_store_tb "${split[@]}" "$rtl/oqm_desc_store.v" "$rtl/oqm_clock_gate.v" \
  "$rtl/oqm_sram_2048x39.v" "$root/tb/models/fakeram7_2048x39.v" "$cells" "$here/desc_store_tb.sv"
"$out/store/Vdesc_store_tb" | tee "$out/store.log"
grep -q "^STORE PASS" "$out/store.log"

if [ -f "$rtl/oqm_add_tracker.v" ]; then
  build track add_tracker_tb "${split[@]}" "$rtl/oqm_add_tracker.v" "$here/add_tracker_tb.sv"
  "$out/track/Vadd_tracker_tb" | tee "$out/track.log"
  grep -q "^TRACK PASS" "$out/track.log"
fi

build pool move_pool_tb "${split[@]}" "$rtl/oqm_move_pool.v" "$here/move_pool_tb.sv"
"$out/pool/Vmove_pool_tb" | tee "$out/pool.log"
grep -q "^POOL PASS" "$out/pool.log"

if [ "$scope" = units ]; then
  exit 0
fi

# The whole block
build obj top_smoke_tb -I"$rtl" "$rtl"/*.v "$root"/tb/models/*.v "$cells" "$here/top_smoke_tb.sv"
"$out/obj/Vtop_smoke_tb" ${PLUSARGS:-} | tee "$out/run.log"
grep -q "^SMOKE PASS" "$out/run.log"
