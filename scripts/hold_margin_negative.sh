#!/usr/bin/env bash
# The hold round's margin in the G13 hold report on spoiled readings and
# settings: each case must fail and name its fault. HOLD_DIR, LANE_DIR,
# LANE_DB, TOP_DB, TOP_FINAL, LANE, TOP and the three reading templates
# (TOOL_READING, SIGNOFF_READING, SETTINGS, with {level} and {mode}) come from make.
set -uo pipefail

for name in HOLD_DIR LANE_DIR LANE_DB TOP_DB TOP_FINAL LANE TOP TOOL_READING SIGNOFF_READING SETTINGS; do
  if [ -z "${!name:-}" ]; then
    echo "negative margin: $name is not set"
    exit 1
  fi
done
python=${PYTHON:-python3}
out=$HOLD_DIR/negative_margin
rm -rf "$out"
mkdir -p "$out"

# $1 template, $2 level, $3 mode
path_of() {
  local path=${1//\{level\}/$2}
  echo "${path//\{mode\}/$3}"
}

# The layout tool's readings and the settings are copied, so that a case
# spoils its own copy. The sign-off's are read where they are.
# $1 case
copy() {
  local level mode
  for level in $LANE $TOP; do
    mkdir -p "$out/$1/$level"
    cp "$(path_of "$SETTINGS" $level -)" "$out/$1/$level/setup.tcl" || return 1
    for mode in func shift; do
      cp "$(path_of "$TOOL_READING" $level $mode)" "$out/$1/$level/$mode.tsv" || return 1
    done
  done
}

# $1 case, $2 sign-off template
generate() {
  HOLD_MARGIN_TOOL_READING="$out/$1/{level}/{mode}.tsv" HOLD_MARGIN_SIGNOFF_READING="$2" \
  HOLD_MARGIN_SETTINGS="$out/$1/{level}/setup.tcl" \
  "$python" scripts/hold_report_doc_g13.py --run negative --release G13 \
    --lane-reports "$HOLD_DIR/$LANE" --top-reports "$HOLD_DIR/$TOP" --stream "$HOLD_DIR/flat/stream_hold_FF.json" \
    --lane-database "$LANE_DB" --lane-parasitics "$HOLD_DIR/parasitics/$LANE.spef" \
    --lane-view "$LANE_DIR/abstract" --lane-netlist "$LANE_DIR/final/$LANE.v" \
    --top-database "$TOP_DB" --top-parasitics "$HOLD_DIR/parasitics/$TOP.spef" \
    --top-netlist "$TOP_FINAL/$TOP.v" --out "$out/$1.rst"
}

# The untouched copies must give a document with the margins covered, so that
# the cases below fail on their fault alone.
copy control || { echo "negative margin: the readings or settings can't be copied"; exit 1; }
generate control "$SIGNOFF_READING" > "$out/control.log" 2>&1
status=$?
if [ $status -gt 1 ] || [ ! -s "$out/control.rst" ] || grep -q "routed hold margin" "$out/control.log"; then
  echo "negative margin control: no document with covered margins from the untouched readings (exit $status)"
  tail -n 3 "$out/control.log"
  exit 1
fi
echo "negative margin control: document written (exit $status)"

failed=0

# $1 case, $2 exit wanted, $3 expected message, $4 sign-off template, then the spoiling command
expect_failure() {
  local name=$1 wanted=$2 message=$3 signoff=$4
  shift 4
  copy "$name"
  case_dir=$out/$name
  "$@"
  generate "$name" "$signoff" > "$case_dir.log" 2>&1
  local status=$?
  local written=no
  [ -s "$out/$name.rst" ] && written=yes
  if [ $status -ne "$wanted" ]; then
    echo "negative margin $name: exit $status, $wanted wanted"
    failed=1
  elif [ $wanted -eq 2 ] && [ $written = yes ]; then
    echo "negative margin $name: failed but wrote $out/$name.rst"
    failed=1
  elif [ $wanted -eq 1 ] && [ $written = no ]; then
    echo "negative margin $name: failed without writing the document"
    failed=1
  elif ! grep -q -E "$message" "$case_dir.log"; then
    echo "negative margin $name: failed without naming the cause"
    tail -n 3 "$case_dir.log"
    failed=1
  else
    echo "negative margin $name: caught ($(grep -m 1 -E "$message" "$case_dir.log"))"
  fi
}

low_margin() { sed -i 's/^\(\s*set\s\+routed_hold_margin\s\+\).*/\10/' "$case_dir/$TOP/setup.tcl"; }
no_margin() { sed -i '/^\s*set\s\+routed_hold_margin\s/d' "$case_dir/$LANE/setup.tcl"; }
cut_short() { truncate -s -7 "$case_dir/$TOP/func.tsv"; }
no_header() { sed -i '1d' "$case_dir/$LANE/shift.tsv"; }
bad_line() { sed -i '3s/\t[^\t]*$/\tnone/' "$case_dir/$TOP/shift.tsv"; }
one_less() { sed -i '$d' "$case_dir/$LANE/func.tsv"; }
nothing() { :; }

expect_failure low-margin 1 "$TOP routed hold margin 0 ps below the measured" "$SIGNOFF_READING" low_margin
expect_failure no-margin 2 "0 settings of routed_hold_margin" "$SIGNOFF_READING" no_margin
expect_failure cut-reading 2 "func.tsv is cut short" "$SIGNOFF_READING" cut_short
expect_failure no-header 2 "shift.tsv: header" "$SIGNOFF_READING" no_header
expect_failure bad-line 2 "shift.tsv, line 3 can't be read" "$SIGNOFF_READING" bad_line
expect_failure one-endpoint-less 1 "$LANE func margin basis with [0-9]+ endpoints read by the layout tool" \
  "$SIGNOFF_READING" one_less
expect_failure no-signoff-reading 2 "absent/$LANE/func/sta.tsv is missing" "$out/absent/{level}/{mode}/sta.tsv" nothing

exit $failed
