#!/usr/bin/env bash
# Lane smoke bench in the four-state simulator and in Verilator, from the
# repository's root. HYP_PER_CYCLE=8 runs it on a copy of the package with
# four 128x64 macros, SEED sets the seed and THREADS the threads of each tool.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
hyp=${HYP_PER_CYCLE:-16}
seed=${SEED:-1}
threads=${THREADS:-4}
build=build/rtl_lane/bench_$hyp
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"


# The package, with the sizing parameter set
sed "s/parameter int HYP_PER_CYCLE = [0-9]*;/parameter int HYP_PER_CYCLE = $hyp;/" rtl/acq_pkg.sv > "$build/acq_pkg.sv"
grep -q "HYP_PER_CYCLE = $hyp;" "$build/acq_pkg.sv"
{
  echo "$build/acq_pkg.sv"
  echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  cat tests/unit/lane/lane.f
} > "$build/files.f"

echo "== four-state simulator, HYP_PER_CYCLE=$hyp, seed $seed"
THREADS=$threads tools/four_state_sim.sh "$build/files.f" lane_tb "$seed" | tee "$build/four_state.log"
grep -q "LANE SMOKE PASS" "$build/four_state.log"

echo "== verilator, HYP_PER_CYCLE=$hyp, seed $seed"
verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module lane_tb -Mdir "$build/verilator" -f "$build/files.f" > "$build/verilator_build.log" 2>&1 \
  || { tail -30 "$build/verilator_build.log"; exit 1; }
"$build/verilator/Vlane_tb" +verilator+seed+"$seed" | tee "$build/verilator.log"
grep -q "LANE SMOKE PASS" "$build/verilator.log"
