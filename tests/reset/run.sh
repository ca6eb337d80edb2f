#!/usr/bin/env bash
# Four-state reset check of the top's RTL: tests/reset/run.sh [FOLDER], where FOLDER holds
# a copy of the RTL files in place of the repository's. RESET_SCENARIOS lists the scenarios
# of reset_tb.sv to run (default: both sample bus).
set -euo pipefail

source_root=${1:-}
[ -z "$source_root" ] || source_root=$(cd "$source_root" && pwd)
build=${BUILD_DIR:+$(mkdir -p "$BUILD_DIR" && cd "$BUILD_DIR" && pwd)}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source_root=${source_root:-$root}
build=${build:-${RESET_DIR:-build/reset}}
seed=${SEED:-1}
# A grade of its own names its top in TOP, and its design description lists its sources.
top=${TOP:-acq_top}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# The RTL builds its clock multiplexers and gate from kit cells. A grade whose
# description is not named after its top gives it in TOP_DESIGN.
design=${TOP_DESIGN:-designs/$top.json}
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ -n "$rtl" ] || { echo "reset: no RTL files in $design"; exit 1; }
# Each grade reads its own ID (H8: 54414338).
id=${RESET_ID:-54414351}
[[ "$id" =~ ^[0-9a-fA-F]{8}$ ]] || { echo "reset: RESET_ID $id is not 8 hex digits"; exit 1; }
printf '`define TOP_MODULE %s\n`define EXPECTED_ID 32'"'"'h%s\n' "$top" "$id" > "$build/names.sv"
{
  echo "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  ls models/*.sv
  for file in $rtl; do
    [ -f "$source_root/$file" ] || { echo "reset: no file $source_root/$file" >&2; exit 1; }
    echo "$source_root/$file"
  done
  echo "$build/names.sv"
  echo tests/reset/reset_tb.sv
} > "$build/files.f"

failed=0
for scenario in ${RESET_SCENARIOS:-both sample bus}; do
  start=$(date +%s)
  status=0
  timeout 600 tools/four_state_sim.sh "$build/files.f" reset_tb "$seed" "+scenario=$scenario" > "$build/$scenario.log" 2>&1 \
    || status=$?
  grep -E '^(UNKNOWN|WRONG|RESET CHECK)|read of|: (released|checked)|ERROR|rror:' "$build/$scenario.log" | sed 's/^ *//' || true
  if [ "$status" -ne 0 ] || ! grep -q "^RESET CHECK PASS ($scenario)" "$build/$scenario.log"; then
    echo "reset $scenario: FAIL ($(( $(date +%s) - start )) s), see $build/$scenario.log"
    failed=$((failed + 1))
  else
    echo "reset $scenario: PASS ($(( $(date +%s) - start )) s)"
  fi
done
[ "$failed" -eq 0 ]
