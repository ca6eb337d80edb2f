#!/usr/bin/env bash
# The scan shift check must fail on a lane netlist with one chain broken, and on one with
# the links of two chains swapped, and its simulation must name the chains that fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lane=${LANE:-acq_lane}
netlist=${1:-build/$lane/2_place.v}
[ -f "$netlist" ] && netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
build=${BUILD_DIR:+$(mkdir -p "$BUILD_DIR" && cd "$BUILD_DIR" && pwd)}
cd "$root"
build=${build:-${SCAN_DIR:-build/scan}/negative}
lane_report=${LANE_SCAN_REPORT:-build/$lane/reports/2_place_scan.rpt}
mkdir -p "$build/good"

# flop order of the sound netlist
tclsh tests/scan/chains.tcl -netlist "$netlist" -report "$lane_report" -out "$build/good" > "$build/good/trace.log" \
  || { cat "$build/good/trace.log"; echo "negative: the sound netlist does not trace"; exit 1; }

# fault, the spoiling, the chains that must fail
cases=(
  "broken|break 3 100|3"
  "swapped|swap 2 80 5 120|2 5"
)

for item in "${cases[@]}"; do
  IFS='|' read -r fault spoil chains <<< "$item"
  read -r mode picks <<< "$spoil"
  tclsh tests/scan/spoil.tcl "$mode" "$netlist" "$build/$fault.v" "$build/good/order.txt" $picks
  if BUILD_DIR="$build/$fault" LANE_SCAN_REPORT="$lane_report" tests/scan/run.sh lane "$build/$fault.v" \
      > "$build/$fault.log" 2>&1; then
    echo "negative $fault: the check passed a spoiled netlist"
    exit 1
  fi
  for chain in $chains; do
    line=$(grep -E "^ +$chain +[0-9].* FAIL$" "$build/$fault/shift.log") \
      || { tail -n 20 "$build/$fault.log"; echo "negative $fault: the simulation did not fail chain $chain"; exit 1; }
    echo "negative $fault: caught, chain $chain: $(echo $line)"
  done
  grep '^FAIL' "$build/$fault/trace.log" | sed "s/^/negative $fault: trace: /" || true
done
echo "negative: every fault caught"
