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
  $top/$TOP.v $top/$TOP.spef $top/${TOP}_func.sdc $top/${TOP}_shift.sdc; do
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

# The top's shift mode without output delays on scan_out. The clock gate
# override in the top's shift sessions must leave these ports unconstrained.
grep -v "scan_out" $top/${TOP}_shift.sdc > $NEGATIVE_DIR/top_shift_unconstrained.sdc

# A second scan enable held against its propagated value, which gives the
# same warning as the clock gate override on another pin
{ cat $top/${TOP}_shift.sdc; echo "set_case_analysis 0 [lindex [get_pins u_regs/*/SE] 0]"; } \
  > $NEGATIVE_DIR/top_shift_other_pin.sdc

# A top netlist in which the clk_half gate has another name, so the shift
# sessions cannot find the test enable that they hold at 0
sed 's|\\u_clocks/u_half_gate/u_icg |\\u_clocks/u_half_gate/u_icg_renamed |' $top/$TOP.v > $NEGATIVE_DIR/renamed_gate.v
if cmp -s $top/$TOP.v $NEGATIVE_DIR/renamed_gate.v; then
  echo "negative handoff: the clk_half gate was not found in the top netlist to spoil"
  exit 1
fi

# A lane view whose cell no longer has the lane's name, so the top cannot link it
sed "s/cell (\"\?$LANE\"\?)/cell (\"${LANE}_renamed\")/" $lane/${LANE}_SS.lib > $NEGATIVE_DIR/renamed_lane.lib
if cmp -s $lane/${LANE}_SS.lib $NEGATIVE_DIR/renamed_lane.lib; then
  echo "negative handoff: the lane view's cell name was not found to spoil"
  exit 1
fi

# name, level, mode, netlist, constraints, parasitics, lane view, expected message
# The top's shift cases read the lanes flat from the hand-off netlist and parasitics.
cases=(
  "missing-pin $LANE func $lane/$LANE.v $NEGATIVE_DIR/missing_pin.sdc $lane/$LANE.spef - constraints:.*not.found"
  "unconstrained $LANE func $lane/$LANE.v $NEGATIVE_DIR/unconstrained.sdc $lane/$LANE.spef - unconstrained.endpoint"
  "helper $LANE func $lane/$LANE.v constraints/${LANE}_func.sdc $lane/$LANE.spef - name./opt/signoff"
  "no-parasitics $TOP func $top/$TOP.v $top/${TOP}_func.sdc $NEGATIVE_DIR/absent.spef $lane/${LANE}_SS.lib parasitics.*is.missing"
  "unlinked-lane $TOP func $top/$TOP.v $top/${TOP}_func.sdc $top/$TOP.spef $NEGATIVE_DIR/renamed_lane.lib netlist:.*not.found"
  "shift-unconstrained $TOP shift $top/$TOP.v $NEGATIVE_DIR/top_shift_unconstrained.sdc $top/$TOP.spef - unconstrained:.scan_out"
  "shift-other-warning $TOP shift $top/$TOP.v $NEGATIVE_DIR/top_shift_other_pin.sdc $top/$TOP.spef - Warning.1521:.*pin.u_regs/"
  "shift-gate-missing $TOP shift $NEGATIVE_DIR/renamed_gate.v $top/${TOP}_shift.sdc $top/$TOP.spef - shift.clock.gate:.no.ICG.pin"
)

for entry in "${cases[@]}"; do
  read -r fault level mode netlist sdc spef view message <<< "$entry"
  macros=$LANE_MACROS
  if [ "$level" = "$TOP" ]; then
    macros=$TOP_MACROS
  fi
  log=$NEGATIVE_DIR/$fault.log
  if env LEVEL=$level MODE=$mode CORNER=SS MACROS="$macros" NETLIST=$netlist SPEF=$spef SDC=$sdc \
    LANE_LIBERTY=$view LANE_NETLIST=$lane/$LANE.v LANE_SPEF=$lane/$LANE.spef \
    $TIMER scripts/check_handoff.tcl > $log 2>&1; then
    echo "negative $fault: the check passed a spoiled view"
    exit 1
  fi
  caught=$(grep -E "^(FAIL .*|  )$message" $log | head -n 1) || {
    echo "negative $fault: the check failed without naming the fault"
    tail -n 5 $log
    exit 1
  }
  caught=${caught#FAIL }
  echo "negative $fault: caught (\"${caught#  }\")"
done
