#!/usr/bin/env bash
# The read margin bench must fail on the released elastic buffer, whose read meets the
# rewrite of its entry at small ADC phases, and name a short read.
set -euo pipefail

build=${BUILD_DIR:+$(mkdir -p "$BUILD_DIR" && cd "$BUILD_DIR" && pwd)}
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${build:-build/unit_ebuf/negative}
mkdir -p "$build"

if BUILD_DIR="$build" tests/unit/ebuf/run.sh > "$build/run.log" 2>&1; then
  echo "negative: the bench passed the released elastic buffer"
  exit 1
fi
line=$(grep -m 1 "^MARGIN phase" "$build/run.log") \
  || { tail -n 20 "$build/run.log"; echo "negative: the bench failed without a short read"; exit 1; }
echo "negative: caught ($line)"
