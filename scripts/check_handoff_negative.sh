#!/bin/bash
# The hand-off check on spoiled views: each case must fail and name its fault.
# HANDOFF_DIR, NEGATIVE_DIR, LANE, TOP, LANE_MACROS, TOP_MACROS, TIMER, RUN_LAYOUT,
# TOP_DB and LANE_ABSTRACT come from make.

set -eo pipefail

for name in HANDOFF_DIR NEGATIVE_DIR LANE TOP TIMER RUN_LAYOUT TOP_DB LANE_ABSTRACT; do
  if [ -z "${!name}" ]; then
    echo "negative handoff: $name is not set"
    exit 1
  fi
done
lane=$HANDOFF_DIR/$LANE
top=$HANDOFF_DIR/$TOP
# A grade of its own may keep the release's constraints.
lane_constraints=${LANE_CONSTRAINT_STEM:-constraints/$LANE}
top_constraints=${TOP_CONSTRAINT_STEM:-constraints/$TOP}
view=$top/${TOP}_shift_SS.lib
untimed=$HANDOFF_DIR/work/${TOP}_shift_SS_untimed_ports.txt
for file in $lane/$LANE.v $lane/$LANE.spef $lane/${LANE}_func.sdc $lane/${LANE}_SS.lib \
  $top/$TOP.v $top/$TOP.spef $top/${TOP}_func.sdc $top/${TOP}_shift.sdc $view $untimed; do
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
  "helper $LANE func $lane/$LANE.v ${lane_constraints}_func.sdc $lane/$LANE.spef - name./opt/signoff"
  "no-parasitics $TOP func $top/$TOP.v $top/${TOP}_func.sdc $NEGATIVE_DIR/absent.spef $lane/${LANE}_SS.lib parasitics.*is.missing"
  "unlinked-lane $TOP func $top/$TOP.v $top/${TOP}_func.sdc $top/$TOP.spef $NEGATIVE_DIR/renamed_lane.lib netlist:.*not.found"
  "shift-unconstrained $TOP shift $top/$TOP.v $NEGATIVE_DIR/top_shift_unconstrained.sdc $top/$TOP.spef - unconstrained:.scan_out"
  "shift-other-warning $TOP shift $top/$TOP.v $NEGATIVE_DIR/top_shift_other_pin.sdc $top/$TOP.spef - Warning.1521:.*pin.u_regs/"
  "shift-gate-missing $TOP shift $NEGATIVE_DIR/renamed_gate.v $top/${TOP}_shift.sdc $top/$TOP.spef - shift.clock.gate:.no.ICG.pin"
)

# Shift views that lose the arcs of one port, or the block's cell name
# $1 pin, $2 output file
drop_arcs() {
  python3 - "$view" "$1" "$2" <<'SPOIL'
import re, sys
view, pin, out = sys.argv[1:]
text = open(view).read()
start = text.index(f'pin("{pin}")')
body = text.index("{", start)
depth, end = 0, body
while True:
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
    end += 1
block = text[start:end]
kept = re.sub(r"\n\s*timing\(\) \{.*", "", block, flags=re.S)
if kept == block:
    sys.exit(f"no timing group in {pin}")
open(out, "w").write(text[:start] + kept + "\n    " + text[end:])
SPOIL
}
drop_arcs "hrdata[0]" $NEGATIVE_DIR/view_no_output_arc.lib
drop_arcs "hwdata[28]" $NEGATIVE_DIR/view_no_input_arc.lib
sed "s/cell (\"\?$TOP\"\?)/cell (\"${TOP}_renamed\")/" $view > $NEGATIVE_DIR/view_renamed.lib
if cmp -s $view $NEGATIVE_DIR/view_renamed.lib; then
  echo "negative handoff: the shift view's cell name was not found to spoil"
  exit 1
fi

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

# name, view, expected message
view_cases=(
  "view-output-arc $NEGATIVE_DIR/view_no_output_arc.lib unconstrained:.hrdata\\[0\\]"
  "view-input-arc $NEGATIVE_DIR/view_no_input_arc.lib input.hwdata\\[28\\].has.a.budget.but.no"
  "view-cell-name $NEGATIVE_DIR/view_renamed.lib has.no.cell.$TOP"
)

for entry in "${view_cases[@]}"; do
  read -r fault spoiled message <<< "$entry"
  log=$NEGATIVE_DIR/$fault.log
  if env CORNER=SS VIEW=$spoiled UNTIMED=$untimed NETLIST=$top/$TOP.v PARENT=$NEGATIVE_DIR/$fault.parent.v \
    timeout 600 $TIMER scripts/check_handoff_view.tcl > $log 2>&1; then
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

# The shift views' session on constraints under which scan_clk passes no rising
# edge through the clk_half gate must write no view.
{ cat ${top_constraints}_shift.sdc; echo "set_disable_timing -from CLK -to GCLK [get_cells u_clocks/u_half_gate/u_icg]"; } \
  > $NEGATIVE_DIR/views_gate_closed.sdc
log=$NEGATIVE_DIR/views-gate-closed.log
env MODE=shift CORNER=SS ODB=$TOP_DB SPEF=$top/$TOP.spef SDC=$NEGATIVE_DIR/views_gate_closed.sdc \
  MACROS="$TOP_MACROS" LANE_MACROS="$LANE_MACROS" LANE_ABSTRACT=$LANE_ABSTRACT TOP_NETLIST=$top/$TOP.v \
  LANE_NETLIST=$lane/$LANE.v LANE_SPEF=$lane/$LANE.spef OUT_DIR=$NEGATIVE_DIR/views WORK_DIR=$NEGATIVE_DIR/views \
  $RUN_LAYOUT scripts/handoff_views.tcl > $log 2>&1 || true
if [ -f $NEGATIVE_DIR/views/${TOP}_shift_SS.lib ]; then
  echo "negative views-gate-closed: a shift view was written with the clk_half gate closed"
  exit 1
fi
caught=$(grep -o -E "handoff views: scan_clk does not rise at u_clocks/u_half_gate/u_icg/GCLK.*" $log | head -n 1) || {
  echo "negative views-gate-closed: the views' session stopped without naming the fault"
  tail -n 5 $log
  exit 1
}
echo "negative views-gate-closed: caught (\"$caught\")"
