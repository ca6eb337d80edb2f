#!/bin/bash
# The hand-off check on spoiled views: each case must fail and name its fault.
# HANDOFF_DIR, NEGATIVE_DIR, LANE, TOP, LANE_MACROS, TOP_MACROS and TIMER come from make.

set -eo pipefail

for name in HANDOFF_DIR NEGATIVE_DIR LANE TOP TIMER; do
  if [ -z "${!name}" ]; then
    echo "negative handoff: $name is not set"
    exit 1
  fi
done
lane=$HANDOFF_DIR/$LANE
top=$HANDOFF_DIR/$TOP
for file in $lane/$LANE.v $lane/$LANE.spef $lane/${LANE}_func.sdc $lane/${LANE}_SS.lib \
  $top/$TOP.v $top/$TOP.spef $top/${TOP}_func.sdc; do
  if [ ! -f "$file" ]; then
    echo "negative handoff: $file is missing, so no case can run"
    exit 1
  fi
done
rm -rf "$NEGATIVE_DIR"
mkdir -p "$NEGATIVE_DIR"

# A constraint that names a pin the netlist lacks
{ cat $lane/${LANE}_func.sdc; echo "set_false_path -to [get_pins u_nowhere/D]"; } \
  > $NEGATIVE_DIR/missing_pin.sdc

# No output delay on scan_out, which leaves its ports without a check
grep -v "scan_out" $lane/${LANE}_func.sdc > $NEGATIVE_DIR/unconstrained.sdc

# A lane view whose cell no longer has the lane's name, so the top cannot link it
sed "s/cell (\"\?$LANE\"\?)/cell (\"${LANE}_renamed\")/" $lane/${LANE}_SS.lib > $NEGATIVE_DIR/renamed_lane.lib
if cmp -s $lane/${LANE}_SS.lib $NEGATIVE_DIR/renamed_lane.lib; then
  echo "negative handoff: the lane view's cell name was not found to spoil"
  exit 1
fi

# name, level, constraints, parasitics, lane view, expected message
cases=(
  "missing-pin $LANE $NEGATIVE_DIR/missing_pin.sdc $lane/$LANE.spef - constraints:.*not.found"
  "unconstrained $LANE $NEGATIVE_DIR/unconstrained.sdc $lane/$LANE.spef - unconstrained.endpoint"
  "helper $LANE constraints/${LANE}_func.sdc $lane/$LANE.spef - name./opt/signoff"
  "no-parasitics $TOP $top/${TOP}_func.sdc $NEGATIVE_DIR/absent.spef $lane/${LANE}_SS.lib parasitics.*is.missing"
  "unlinked-lane $TOP $top/${TOP}_func.sdc $top/$TOP.spef $NEGATIVE_DIR/renamed_lane.lib netlist:.*not.found"
)

for entry in "${cases[@]}"; do
  read -r fault level sdc spef view message <<< "$entry"
  macros=$LANE_MACROS
  if [ "$level" = "$TOP" ]; then
    macros=$TOP_MACROS
  fi
  log=$NEGATIVE_DIR/$fault.log
  if env LEVEL=$level MODE=func CORNER=SS MACROS="$macros" NETLIST=$HANDOFF_DIR/$level/$level.v \
    SPEF=$spef SDC=$sdc LANE_LIBERTY=$view $TIMER scripts/check_handoff.tcl > $log 2>&1; then
    echo "negative $fault: the check passed a spoiled view"
    exit 1
  fi
  caught=$(grep -E "^FAIL .*$message" $log | head -n 1) || {
    echo "negative $fault: the check failed without naming the fault"
    tail -n 5 $log
    exit 1
  }
  echo "negative $fault: caught (\"${caught#FAIL }\")"
done
