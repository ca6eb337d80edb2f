#!/usr/bin/env bash
# G13: the hold report's document must not be written from a bad report, as
# for the releases (hold_doc_negative.sh), with the lane read after its own
# routed round (HOLD_LANE_DB). Run from the repository's root after the hold
# reports, with HOLD_DIR, LANE_DIR, TOP_DB and TOP_FINAL as the make fragment
# sets them.
set -uo pipefail

hold_dir=${HOLD_DIR:?HOLD_DIR is not set}
lane_dir=${LANE_DIR:?LANE_DIR is not set}
top_db=${TOP_DB:?TOP_DB is not set}
top_final=${TOP_FINAL:?TOP_FINAL is not set}
python=${PYTHON:-python3}
out=$hold_dir/negative
# A grade of its own names its levels in LANE and TOP, and a lane database
# after a round of its own in HOLD_LANE_DB.
lane=${LANE:-acq_lane}
top=${TOP:-acq_top}
lane_db=${HOLD_LANE_DB:-$lane_dir/4_route.odb}
stream=flat/stream_hold_FF.json

for file in $lane/hold_func_FF.json $top/hold_func_SS.json $top/hold_shift_TT.json $stream \
  parasitics/$lane.spef parasitics/$top.spef; do
  test -f "$hold_dir/$file" || { echo "negative: $hold_dir/$file is missing, run the hold reports first"; exit 1; }
done

generate() {
  local reports=$1 document=$2
  "$python" scripts/hold_report_doc.py --run negative --release 1.1 \
    --lane-reports "$reports/$lane" --top-reports "$reports/$top" --stream "$reports/$stream" \
    --lane-database "$lane_db" --lane-parasitics "$hold_dir/parasitics/$lane.spef" \
    --lane-view "$lane_dir/abstract" --lane-netlist "$lane_dir/final/$lane.v" \
    --top-database "$top_db" --top-parasitics "$hold_dir/parasitics/$top.spef" \
    --top-netlist "$top_final/$top.v" --out "$document"
}

# A fresh copy of the reports with their time stamps
copy() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1/flat"
  cp -p -r "$hold_dir/$lane" "$hold_dir/$top" "$out/$1/"
  cp -p "$hold_dir/$stream" "$out/$1/flat/"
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

failed=0

# The untouched copy must give a document, so that the cases below fail on their fault alone.
copy control
generate "$out/control" "$out/control/hold_report.rst" > "$out/control.log" 2>&1
status=$?
if [ $status -gt 1 ] || [ ! -s "$out/control/hold_report.rst" ]; then
  echo "negative control: no document from the untouched reports (exit $status)"
  tail -n 3 "$out/control.log"
  exit 1
fi
echo "negative control: document written (exit $status)"

# case name, expected message, then the spoiling command on the copy in $case_dir
expect_failure() {
  local name=$1 message=$2
  shift 2
  copy "$name"
  case_dir=$out/$name
  "$@"
  local document=$case_dir/hold_report.rst
  generate "$case_dir" "$document" > "$case_dir.log" 2>&1
  local status=$?
  if [ $status -ne 2 ]; then
    echo "negative $name: exit $status, 2 wanted"
    failed=1
  elif [ -e "$document" ]; then
    echo "negative $name: failed but wrote $document"
    failed=1
  elif ! grep -q -E "$message" "$case_dir.log"; then
    echo "negative $name: failed without naming the cause"
    tail -n 3 "$case_dir.log"
    failed=1
  else
    echo "negative $name: caught ($(head -n 1 "$case_dir.log"))"
  fi
}

missing() { rm "$case_dir/$top/hold_shift_TT.json"; }
cut_short() { truncate -s 200 "$case_dir/$lane/hold_func_FF.json"; }
no_class() { edit "$case_dir/$top/hold_func_SS.json" 'del report["classes"]["scan"]'; }
no_figure() { edit "$case_dir/$lane/hold_func_FF.json" 'report["classes"]["macro"]["worst"] = None'; }
no_paths() { edit "$case_dir/$stream" 'report["paths"]["checks"] = []'; }
other_database() { edit "$case_dir/$top/hold_func_SS.json" 'report["database"] = "build/old/4_route.odb"'; }
stale() { touch -d '2000-01-01' "$case_dir/$lane/hold_buffers.json"; }

expect_failure missing-report "hold_shift_TT.json is missing" missing
expect_failure cut-report "hold_func_FF.json can't be parsed" cut_short
expect_failure missing-class "no class scan" no_class
expect_failure missing-figure "macro: .* endpoints but no worst slack" no_figure
expect_failure missing-stream-paths "0 detailed paths" no_paths
expect_failure other-database "database build/old/4_route.odb, but this report is for" other_database
expect_failure stale-report "hold_buffers.json is older than" stale

exit $failed
