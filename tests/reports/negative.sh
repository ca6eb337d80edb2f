#!/usr/bin/env bash
# Each report script must fail on a bad input and name the cause. Run from the
# repository's root, with RUN_LAYOUT set to the layout tool's command line up to
# the script, TREE_DB to a lane database with its clock tree and PLACED_DB to one
# without.
set -uo pipefail

run_layout=${RUN_LAYOUT:?RUN_LAYOUT is not set}
tree_db=${TREE_DB:?TREE_DB is not set}
placed_db=${PLACED_DB:?PLACED_DB is not set}
# A grade of its own names its lane in LANE.
lane=${LANE:-acq_lane}
out=${NEGATIVE_DIR:-build/$lane/negative_reports}
mkdir -p "$out"

for file in "$tree_db" "$placed_db"; do
  test -f "$file" || { echo "negative: $file is missing"; exit 1; }
done

failed=0

# case name, expected FAIL line, script, then the environment of the run
expect_failure() {
  local name=$1 message=$2 script=$3
  shift 3
  local log=$out/$name.log
  if env LEVEL="$lane" REPORT_DIR="$out/$name" "$@" $run_layout "scripts/$script.tcl" > "$log" 2>&1; then
    echo "negative $name: $script passed a bad input"
    failed=1
    return
  fi
  local caught
  if ! caught=$(grep -E "^FAIL .*$message" "$log" | head -n 1); then
    echo "negative $name: $script failed without naming the cause"
    tail -n 5 "$log"
    failed=1
    return
  fi
  echo "negative $name: caught (\"${caught#FAIL }\")"
}

# Clock tree
expect_failure insertion-limit "clk_smp insertion, latest leaf" clock_tree_report ODB="$tree_db" LANE_INSERTION_MAX=1
expect_failure no-clock-tree "no clock tree" clock_tree_report ODB="$placed_db"
expect_failure missing-parasitics "parasitics .* is missing" clock_tree_report ODB="$tree_db" SPEF="$out/absent.spef"

# Hold
expect_failure hold-limit "hold slack .* at least 10000 wanted" hold_report ODB="$tree_db" HOLD_SLACK_MIN=10000
expect_failure hold-no-clock-tree "no clock tree" hold_report ODB="$placed_db" CORNER=FF
expect_failure hold-share-limit "hold share .* not under 0%" hold_buffer_share ODB="$tree_db" LANE_SHARE_MAX=0
expect_failure hold-share-no-clock-tree "no clock tree" hold_buffer_share ODB="$placed_db"

# Threshold voltages
expect_failure slvt-limit "SLVT share .* at most 0%" vt_share ODB="$tree_db" SLVT_SHARE_MAX=0
expect_failure missing-database "database .* is missing" vt_share ODB="$out/absent.odb"

exit $failed
