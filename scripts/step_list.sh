#!/usr/bin/env bash
# Runs each step of STEPS as "COMMAND... STEP" and ends as the sign-off ends a
# level: it fails if a step failed, and otherwise passes, naming the steps that
# ended open on listed misses.
#
#   STEPS="a b c" scripts/step_list.sh NAME COMMAND...
#
# A step is open when it exits with 0 and prints a line that starts with
# "SIGNOFF OPEN " (the sign-off's verdict) or "OPEN LEVEL/" (an own report's
# listed miss). Each step's output is kept in STEP_LOG_DIR/NAME/STEP.log.
set -uo pipefail

name=${1:?usage: STEPS="..." step_list.sh NAME COMMAND...}
shift
test $# -gt 0 || { echo "$name: no command to run the steps with"; exit 1; }
test -n "${STEPS:-}" || { echo "$name: STEPS is empty"; exit 1; }
log_dir=${STEP_LOG_DIR:-build/steps}/$name
mkdir -p "$log_dir" || exit 1

open_pattern='^(SIGNOFF OPEN |OPEN [^ /]+/)'
passed=0
open=""
failed=""
for step in $STEPS; do
  echo "=== $name $step"
  log=$log_dir/$step.log
  "$@" "$step" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    failed="$failed $step"
  elif grep -qE "$open_pattern" "$log"; then
    open="$open $step"
  else
    passed=$((passed + 1))
  fi
done

echo "$name: $passed passed, open:${open:- none}, failed:${failed:- none}"
for step in $open; do
  grep -E "$open_pattern" "$log_dir/$step.log" | sort -u | sed "s/^/  $step: /"
done
test -z "$failed"
