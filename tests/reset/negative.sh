#!/usr/bin/env bash
# The reset check must fail on a copy of the RTL in which one register behind an output
# has lost its reset, and name that output.
set -euo pipefail

build=${BUILD_DIR:+$(mkdir -p "$BUILD_DIR" && cd "$BUILD_DIR" && pwd)}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${build:-${RESET_DIR:-build/reset}/negative}
top=${TOP:-acq_top}
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$top.json")

# fault, file, sed program, the output that must be reported
cases=(
  "hreadyout|rtl/top/top_regs.sv|/if (!hresetn) begin/,/end else begin/{/hreadyout <= 1'b1;/d}|hreadyout"
  "ebuf-error|rtl/lane/lane_ebuf.sv|/^  \/\/ Status/,/end else begin/{/status_error <= 1'b0;/d}|dut.u_lane0.sts_ebuf_error"
)

for item in "${cases[@]}"; do
  IFS='|' read -r fault name program output <<< "$item"
  # A grade of its own keeps its sources under a folder of its own.
  file=$(printf '%s\n' $rtl | grep -x -E "(.*/)?$name") \
    || { echo "negative $fault: no $name among the sources of $top"; exit 1; }
  copy=$build/$fault/rtl
  rm -rf "$copy"
  for source in $rtl; do
    mkdir -p "$copy/$(dirname "$source")"
    cp "$source" "$copy/$source"
  done
  sed -i "$program" "$copy/$file"
  if cmp -s "$file" "$copy/$file"; then
    echo "negative $fault: the edit changed nothing in $file"
    exit 1
  fi
  echo "negative $fault: $(diff "$file" "$copy/$file" | grep '^<' | sed 's/^< *//') removed from $file"

  if BUILD_DIR="$build/$fault" tests/reset/run.sh "$copy" > "$build/$fault.log" 2>&1; then
    echo "negative $fault: the check passed RTL without that reset"
    exit 1
  fi
  line=$(grep -h "^UNKNOWN $output " "$build/$fault"/*.log | head -n 1) \
    || { tail -n 20 "$build/$fault.log"; echo "negative $fault: the check failed without naming $output"; exit 1; }
  echo "negative $fault: caught ($line)"
done
echo "negative: every fault caught"
