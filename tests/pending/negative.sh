#!/usr/bin/env bash
# The own pending judge and the step list runner, each on good and bad inputs
set -uo pipefail

out=${NEGATIVE_DIR:-build/negative_pending}
rm -rf "$out"
mkdir -p "$out"
python=${PYTHON:-python3}
failed=0

# report stem, JSON pass, list of "check value pass", FAIL lines beyond the checks
write_report() {
  local stem=$1 pass=$2 extra=$3
  shift 3
  local items="" lines=""
  for item in "$@"; do
    read -r check value ok <<< "$item"
    items="$items${items:+, }{\"check\": \"${check//_/ }\", \"value\": $value, \"limit\": \"at most 280\", \"pass\": $ok}"
    if [ "$ok" = true ]; then lines="${lines}ok   ${check//_/ } $value"$'\n'; else lines="${lines}FAIL ${check//_/ } $value"$'\n'; fi
  done
  for ((i = 0; i < extra; i++)); do lines="${lines}FAIL no clock tree"$'\n'; done
  printf '{"level": "acq_top", "corner": "SS", "pass": %s, "checks": [%s]}\n' "$pass" "$items" > "$stem.json"
  printf '%s' "$lines" > "$stem.rpt"
}

# case name, expected exit (0 or 1), expected line, then the judge's arguments
expect() {
  local name=$1 want=$2 message=$3
  shift 3
  local log=$out/$name.log status=0
  "$python" scripts/own_pending.py "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -ne "$want" ] || { [ -n "$message" ] && ! grep -qE "$message" "$log"; } \
    || { [ -z "$message" ] && [ -s "$log" ]; }; then
    echo "pending $name: exit $status, wanted $want and \"$message\""
    cat "$log"
    failed=1
    return
  fi
  echo "pending $name: $(head -n 1 "$log" | grep . || echo "no output")"
}

cat > "$out/pending" <<'ROWS'
# own rows and one of the sign-off's
acq_top:bench:run/test=x            the sign-off's row, not judged here
acq_top_x/clock_tree_SS/lane_pin    289.5 ps against 280
ROWS
printf 'acq_top_x/clock_tree_SS\n' > "$out/pending_short"
printf 'acq_top_x/clock_tree_SS/lane_pin  one\nacq_top_x/clock_tree_SS/lane_pin  two\n' > "$out/pending_twice"

stem=$out/clock_tree_SS
write_report "$stem" false 0 "lane_pin 289.5 false" "spread 12.9 true"
expect listed 0 "^OPEN acq_top_x/clock_tree_SS/lane_pin 289.5" \
  --status 1 --report "$stem" --key acq_top_x/clock_tree_SS --pending "$out/pending"
expect other-level 1 "^FAIL acq_top_y/clock_tree_SS/lane_pin .* not on the pending list" \
  --status 1 --report "$stem" --key acq_top_y/clock_tree_SS --pending "$out/pending"
expect status-disagrees 1 "says pass false but the report exited with 0" \
  --status 0 --report "$stem" --key acq_top_x/clock_tree_SS --pending "$out/pending"
expect short-row 1 "needs LEVEL/REPORT/CHECK and a reason" \
  --status 1 --report "$stem" --key acq_top_x/clock_tree_SS --pending "$out/pending_short"
expect row-twice 1 "is listed twice" \
  --status 1 --report "$stem" --key acq_top_x/clock_tree_SS --pending "$out/pending_twice"
expect no-pending 1 "is missing" \
  --status 1 --report "$stem" --key acq_top_x/clock_tree_SS --pending "$out/absent"

write_report "$stem" false 0 "lane_pin 289.5 false" "spread 16.0 false"
expect unlisted 1 "^FAIL acq_top_x/clock_tree_SS/spread 16.0 .* not on the pending list" \
  --status 1 --report "$stem" --key acq_top_x/clock_tree_SS --pending "$out/pending"

write_report "$stem" false 1 "lane_pin 289.5 false" "spread 12.9 true"
expect fault 1 "has 2 FAIL lines for 1 failed checks" \
  --status 1 --report "$stem" --key acq_top_x/clock_tree_SS --pending "$out/pending"

write_report "$stem" true 0 "lane_pin 270.0 true" "spread 12.9 true"
expect stale-row 1 "^FAIL acq_top_x/clock_tree_SS/lane_pin is listed, but nothing fails under it" \
  --status 0 --report "$stem" --key acq_top_x/clock_tree_SS --pending "$out/pending"
expect clean 0 "" \
  --status 0 --report "$stem" --key acq_top_x/clock_tree_TT --pending "$out/pending"

rm "$stem.json"
expect no-report 1 "clock_tree_SS.json is missing" \
  --status 1 --report "$stem" --key acq_top_x/clock_tree_SS --pending "$out/pending"

# The runner: a step list of one passing, one open and one failing step
cat > "$out/steps.sh" <<'STEP'
case $1 in
  good) echo "all well" ;;
  listed) echo "OPEN acq_top_x/clock_tree_SS/lane_pin 289.5 (at most 280): listed" ;;
  verdict) echo "SIGNOFF OPEN acq_top_x (not signed off): 28 passed; open: bench" ;;
  bad) echo "OPEN acq_top_x/clock_tree_SS/lane_pin 289.5 (at most 280): listed"; exit 2 ;;
esac
STEP

# case name, expected exit, expected summary, steps
expect_list() {
  local name=$1 want=$2 message=$3 status=0
  local log=$out/list_$name.log
  STEPS=$4 STEP_LOG_DIR=$out/steps scripts/step_list.sh "$name" bash "$out/steps.sh" > "$log" 2>&1 || status=$?
  if [ "$status" -ne "$want" ] || ! grep -qE "$message" "$log"; then
    echo "steps $name: exit $status, wanted $want and \"$message\""
    cat "$log"
    failed=1
    return
  fi
  echo "steps $name: $(grep -E "^$name: " "$log" || head -n 1 "$log")"
}

expect_list open 0 "^open: 1 passed, open: listed verdict, failed: none" "good listed verdict"
expect_list failed 1 "^failed: 1 passed, open: listed, failed: bad" "good listed bad"
expect_list empty 1 "^empty: STEPS is empty" ""

exit $failed
