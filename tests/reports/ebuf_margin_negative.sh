#!/usr/bin/env bash
# The elastic buffer's read margin on spoiled inputs: each case must fail and
# name its fault. Run from the repository's root after the hold reports and the
# margin reports, with the variables below as the make fragment sets them.
set -uo pipefail

for name in RUN_LAYOUT LANE TOP LANE_DB LANE_SPEF SDC EBUF_DIR HOLD_DIR HOLD_RELEASE LANE_DIR LANE_PARASITICS \
  TOP_DB TOP_PARASITICS TOP_FINAL; do
  if [ -z "${!name:-}" ]; then
    echo "negative ebuf: $name is not set"
    exit 1
  fi
done
python=${PYTHON:-python3}
out=$EBUF_DIR/negative
rm -rf "$out"
mkdir -p "$out"

for file in "$EBUF_DIR/ebuf_margin_SS.json" "$EBUF_DIR/ebuf_margin_FF.json" "$HOLD_DIR/$LANE/hold_func_SS.json" \
  "$HOLD_DIR/$TOP/hold_func_FF.json" "$HOLD_DIR/flat/stream_hold_FF.json" "$LANE_DB" "$SDC"; do
  test -f "$file" || { echo "negative ebuf: $file is missing, run the margin and hold reports first"; exit 1; }
done

failed=0

# Measurement
# $1 case, $2 expected FAIL line, then the environment of the run
measure() {
  local name=$1
  shift
  env LEVEL="$LANE" LANE="$LANE" ODB="$LANE_DB" SPEF="$LANE_SPEF" SDC="$SDC" CORNER=SS MODE=func \
    REPORT_DIR="$out/$name" "$@" $RUN_LAYOUT scripts/ebuf_margin.tcl > "$out/$name.log" 2>&1
}

measure_fails() {
  local name=$1 message=$2
  shift 2
  if measure "$name" "$@"; then
    echo "negative ebuf $name: the measurement passed"
    failed=1
    return
  fi
  local caught
  if ! caught=$(grep -E "^FAIL .*$message" "$out/$name.log" | head -n 1); then
    echo "negative ebuf $name: the measurement failed without naming the cause"
    tail -n 5 "$out/$name.log"
    failed=1
    return
  fi
  echo "negative ebuf $name: caught (\"${caught#FAIL }\")"
}

# The untouched lane and constraints must pass, so that the cases below fail
# on their fault alone.
if ! measure control; then
  echo "negative ebuf control: the measurement fails on the untouched lane"
  grep "^FAIL" "$out/control.log" || tail -n 5 "$out/control.log"
  exit 1
fi
echo "negative ebuf control: measurement passed"

# The read registers renamed in a copy of the database
cat > "$out/rename.tcl" << 'EOF'
read_db $::env(ODB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match {u_ebuf/read_data*} $name] || [string match {u_ebuf/read_lap_good*} $name]} {
    $inst rename [string map {u_ebuf/read_ u_ebuf/sample_} $name]
    incr renamed
  }
}
if {!$renamed} {
  error "no read register in $::env(ODB)"
}
write_db $::env(RENAMED_DB)
EOF
if env ODB="$LANE_DB" RENAMED_DB="$out/renamed.odb" $RUN_LAYOUT "$out/rename.tcl" > "$out/rename.log" 2>&1; then
  measure_fails renamed-read-register "no read register cell matches" ODB="$out/renamed.odb"
else
  echo "negative ebuf renamed-read-register: the copy of the database can't be written"
  tail -n 3 "$out/rename.log"
  failed=1
fi

# The pointer's own bound taken out of a copy of the constraints
awk '/^set_max_delay/ && /write_gray/ { skip = 1 } skip { if (!/\\$/) skip = 0; next } { print }' "$SDC" \
  > "$out/no_pointer_bound.sdc"
if cmp -s "$SDC" "$out/no_pointer_bound.sdc"; then
  echo "negative ebuf no-pointer-bound: $SDC has no pointer bound to take out"
  failed=1
else
  measure_fails no-pointer-bound "pointer path into .* not under the period" SDC="$out/no_pointer_bound.sdc"
fi

# A limit just above the smaller clearance measured at SS
limit=$("$python" -c '
import json, sys
clearance = json.load(open(sys.argv[1]))["clearance"]
print(f"{min(clearance.values()) + 1:.1f}")
' "$EBUF_DIR/ebuf_margin_SS.json")
measure_fails limit-above-clearance "clearance from the .*, at least $limit wanted" EBUF_CLEARANCE_MIN="$limit"

# Document
# $1 folder of the margin reports, $2 document
generate() {
  HOLD_EBUF_DIR=$1 "$python" scripts/hold_report_doc_mend.py --run negative --release "$HOLD_RELEASE" \
    --lane-reports "$HOLD_DIR/$LANE" --top-reports "$HOLD_DIR/$TOP" --stream "$HOLD_DIR/flat/stream_hold_FF.json" \
    --lane-database "$LANE_DB" --lane-parasitics "$LANE_PARASITICS" --lane-view "$LANE_DIR/abstract" \
    --lane-netlist "$LANE_DIR/final/$LANE.v" --top-database "$TOP_DB" --top-parasitics "$TOP_PARASITICS" \
    --top-netlist "$TOP_FINAL/$TOP.v" --out "$2"
}

# A fresh copy of the margin reports with their time stamps
copy() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  cp -p "$EBUF_DIR"/ebuf_margin_SS.json "$EBUF_DIR"/ebuf_margin_FF.json "$out/$1/"
}

# Edits one JSON report in place: $1 file, $2 Python statement on "report"
edit() {
  "$python" -c '
import json, os, sys
path, statement = sys.argv[1], sys.argv[2]
stamp = os.stat(path)
report = json.load(open(path))
exec(statement)
json.dump(report, open(path, "w"))
os.utime(path, (stamp.st_atime, stamp.st_mtime))
' "$1" "$2"
}

copy document-control
generate "$out/document-control" "$out/document-control.rst" > "$out/document-control.log" 2>&1
status=$?
if [ $status -gt 1 ] || [ ! -s "$out/document-control.rst" ] || grep -q "elastic buffer" "$out/document-control.log"; then
  echo "negative ebuf document control: no document with the margin met from the untouched reports (exit $status)"
  tail -n 3 "$out/document-control.log"
  exit 1
fi
echo "negative ebuf document control: document written (exit $status)"

# $1 case, $2 exit wanted, $3 expected message, then the spoiling command on the copy in $case_dir
document_fails() {
  local name=$1 wanted=$2 message=$3
  shift 3
  copy "$name"
  case_dir=$out/$name
  "$@"
  local document=$out/$name.rst
  generate "$case_dir" "$document" > "$case_dir.log" 2>&1
  local status=$?
  if [ $status -ne "$wanted" ]; then
    echo "negative ebuf $name: exit $status, $wanted wanted"
    failed=1
  elif [ $wanted -eq 2 ] && [ -e "$document" ]; then
    echo "negative ebuf $name: failed but wrote $document"
    failed=1
  elif [ $wanted -eq 1 ] && ! grep -q "is below its limit" "$document" 2> /dev/null; then
    echo "negative ebuf $name: the document does not name the miss"
    failed=1
  elif ! grep -q -E "$message" "$case_dir.log"; then
    echo "negative ebuf $name: failed without naming the cause"
    tail -n 3 "$case_dir.log"
    failed=1
  else
    echo "negative ebuf $name: caught ($(grep -m 1 -E "$message" "$case_dir.log"))"
  fi
}

missing() { rm "$case_dir/ebuf_margin_FF.json"; }
cut_short() { truncate -s 300 "$case_dir/ebuf_margin_SS.json"; }
under_limit() { edit "$case_dir/ebuf_margin_FF.json" 'report["limit"] = report["clearance"]["rewrite"] + 1'; }
edited_clearance() { edit "$case_dir/ebuf_margin_SS.json" 'report["clearance"]["write"] += 100'; }

document_fails missing-report 2 "ebuf_margin_FF.json is missing" missing
document_fails cut-report 2 "ebuf_margin_SS.json can't be parsed" cut_short
document_fails clearance-under-limit 1 "clearance from the rewrite at FF .* below" under_limit
document_fails edited-clearance 2 "clearance from the write .* does not follow from its arrivals" edited_clearance

exit $failed
