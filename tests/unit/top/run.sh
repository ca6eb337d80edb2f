#!/usr/bin/env bash
# Top smoke bench in both simulators, from the repository's root. The lane's sources are
# taken from the lane bench's own list.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
seed=${SEED:-1}
build=${BUILD_DIR:-build/rtl_top/bench}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

{
  echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo rtl/acq_pkg.sv
  grep -v '^tests/' tests/unit/lane/lane.f
  cat tests/unit/top/top.f
} > "$build/files.f"

echo "== four-state simulator, seed $seed"
tools/four_state_sim.sh "$build/files.f" top_smoke_tb "$seed" | tee "$build/four_state.log"
grep -q "^SMOKE PASS" "$build/four_state.log"

echo "== verilator, seed $seed"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module top_smoke_tb -Mdir "$build/verilator" -f "$build/files.f" > "$build/verilator_build.log" 2>&1 \
  || { tail -30 "$build/verilator_build.log"; exit 1; }
"$build/verilator/Vtop_smoke_tb" +verilator+seed+"$seed" | tee "$build/verilator.log"
grep -q "^SMOKE PASS" "$build/verilator.log"
