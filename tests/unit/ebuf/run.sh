#!/usr/bin/env bash
# Read margin of the elastic buffer in both simulators: tests/unit/ebuf/run.sh [FOLDER], where
# FOLDER holds a copy of the RTL files in place of the repository's. PERIOD_NS sets the clk_smp
# period (default 0.833).
set -euo pipefail

source_root=${1:-}
[ -z "$source_root" ] || source_root=$(cd "$source_root" && pwd)
build=${BUILD_DIR:+$(mkdir -p "$BUILD_DIR" && cd "$BUILD_DIR" && pwd)}
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
source_root=${source_root:-$root}
build=${build:-build/unit_ebuf}
seed=${SEED:-1}
threads=${THREADS:-4}
period_ns=${PERIOD_NS:-0.833}
mkdir -p "$build"

{
  for file in rtl/lib/acq_sync.sv rtl/lib/acq_sync_fall.sv rtl/lib/acq_reset_sync.sv rtl/lane/lane_ebuf.sv; do
    [ -f "$source_root/$file" ] || { echo "ebuf: no file $source_root/$file" >&2; exit 1; }
    echo "$source_root/$file"
  done
  echo tests/unit/ebuf/ebuf_read_tb.sv
} > "$build/files.f"

echo "== four-state simulator, $source_root, clk_smp period $period_ns ns"
THREADS=$threads tools/four_state_sim.sh "$build/files.f" ebuf_read_tb "$seed" "+period_ns=$period_ns" \
  > "$build/four_state.log" 2>&1 || true
grep -E "^(MARGIN|phase|prompt|late|EBUF READ)|rror" "$build/four_state.log" || true
grep -q "^EBUF READ PASS" "$build/four_state.log"

echo "== verilator"
verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module ebuf_read_tb -Mdir "$build/verilator" -f "$build/files.f" > "$build/verilator_build.log" 2>&1 \
  || { tail -30 "$build/verilator_build.log"; exit 1; }
"$build/verilator/Vebuf_read_tb" +verilator+seed+"$seed" "+period_ns=$period_ns" > "$build/verilator.log" 2>&1 || true
grep -E "^(MARGIN|phase|prompt|late|EBUF READ)|rror" "$build/verilator.log" || true
grep -q "^EBUF READ PASS" "$build/verilator.log"
