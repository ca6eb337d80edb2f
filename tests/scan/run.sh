#!/usr/bin/env bash
# Scan shift simulation of a stitched lane or top netlist
set -euo pipefail

usage() {
  echo "usage: $0 lane LANE_NETLIST | $0 top TOP_NETLIST LANE_NETLIST" >&2
  exit 2
}

absolute() {
  [ -f "$1" ] || { echo "no file $1" >&2; exit 1; }
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

level=${1:-}
case "$level" in
  lane)
    [ $# -eq 2 ] || usage
    netlist=$(absolute "$2")
    lane_netlist=""
    ;;
  top)
    [ $# -eq 3 ] || usage
    netlist=$(absolute "$2")
    lane_netlist=$(absolute "$3")
    ;;
  *)
    usage
    ;;
esac
build=${BUILD_DIR:+$(mkdir -p "$BUILD_DIR" && cd "$BUILD_DIR" && pwd)}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${build:-${SCAN_DIR:-build/scan}/$level}
seed=${SEED:-1}
# A grade of its own names its levels in LANE and TOP.
lane=${LANE:-acq_lane}
top=${TOP:-acq_top}
lane_report=$(absolute "${LANE_SCAN_REPORT:-build/$lane/reports/2_place_scan.rpt}")
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$build/cells"
start=$(date +%s)

# Chains from the netlist and the reports
if [ "$level" = lane ]; then
  trace_args=(-netlist "$netlist" -report "$lane_report")
else
  top_report=$(absolute "${TOP_SCAN_REPORT:-build/$top/reports/2_place_scan.rpt}")
  trace_args=(-netlist "$netlist" -report "$top_report" -lane-netlist "$lane_netlist" -lane-report "$lane_report")
fi
rm -f "$build/plusargs.f" "$build/chains.txt" "$build/order.txt" "$build/shift.log" "$build/names.sv"
trace=0
tclsh tests/scan/chains.tcl "${trace_args[@]}" -out "$build" > "$build/trace.log" 2>&1 || trace=$?
cat "$build/trace.log"
[ -s "$build/plusargs.f" ] || { echo "scan $level: the chains could not be traced"; exit 1; }

# Cell models
# The kit models only the RVT cells, and the netlists mix LVT and SLVT in too, so each
# flavour gets a copy under its own names. The copies give every flop and latch output a
# 10 ps delay: the simulation runs without the specify blocks, and a clock tree of
# zero-delay buffers would otherwise let a flop see its neighbour's new value.
cells=()
for flavour in R L SL; do
  for library in INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    copy=$build/cells/${library}_$flavour.v
    sed -e "s/^module \([A-Za-z0-9_]*\)_ASAP7_75t_R /module \1_ASAP7_75t_$flavour /" \
      -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$kit/asap7sc7p5t_$library.v" > "$copy"
    cells+=("$copy")
  done
  sed "s/_ASAP7_75t_R;/_ASAP7_75t_$flavour;/" "$kit/empty.v" > "$build/cells/empty_$flavour.v"
  cells+=("$build/cells/empty_$flavour.v")
done
grep -q 'buf #0.01 (QN, ' "$build/cells/SEQ_RVT_TT_220101_R.v" || { echo "scan $level: no flop output found in the kit model"; exit 1; }

# The bench takes the module names from these macros.
printf '`define LANE_MODULE %s\n`define TOP_MODULE %s\n' "$lane" "$top" > "$build/names.sv"

{
  printf '%s\n' "${cells[@]}"
  ls models/*.sv
  [ -z "$lane_netlist" ] || echo "$lane_netlist"
  echo "$netlist"
  echo "$build/names.sv"
  echo tests/scan/scan_shift_tb.sv
} > "$build/files.f"

# Shift
echo "== scan shift, $level, seed $seed"
status=0
timeout 1200 tools/gate_sim.sh "$build/files.f" "scan_${level}_tb" "$seed" $(cat "$build/plusargs.f") > "$build/shift.log" 2>&1 || status=$?
grep -v '^\s*$' "$build/shift.log" | tail -n 14
echo "scan $level: $(( $(date +%s) - start )) s"

verdict=PASS
if [ "$trace" -ne 0 ]; then
  echo "scan $level: the netlist's chains differ from the report"
  verdict=FAIL
fi
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$build/shift.log"; then
  echo "scan $level: the shift failed, see $build/shift.log"
  verdict=FAIL
fi
echo "scan $level: $verdict"
[ "$verdict" = PASS ]
