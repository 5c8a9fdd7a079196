#!/bin/sh
# Builds the block with its testbench in Verilator and runs the smoke cases.
set -u
repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/top_smoke}
cases=${CASES:-"first sustained"}
mkdir -p "$build"

sources=$(ls "$repo"/rtl/*.sv | grep -v '/isic_pkg.sv$')
if ! verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module isic_top_smoke_tb -Mdir "$build/obj" \
    "$repo/rtl/isic_pkg.sv" $sources "$repo"/sim/models/*.v "$repo"/sim/cells/*.v \
    "$repo/tb/unit/isic_top_smoke_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for name in $cases; do
  log="$build/$name.log"
  if [ ! -f "$repo/tests/cases/$name/params.hex" ]; then
    echo "FAIL $name: case files missing"
    failed=$((failed + 1))
    continue
  fi
  options=""
  if [ "$name" = first ]; then
    options="+reset_checks"
  fi
  if [ "$name" = deadline ]; then
    options="+final_hold_packets=1 +final_release_symbols=3"
  fi
  (cd "$repo" && timeout 600 "$build/obj/Visic_top_smoke_tb" "+case=tests/cases/$name" $options) > "$log" 2>&1
  grep -E "^(PASS|FAIL|tone|FLAGS|symbol|case)" "$log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "FAIL $name: no summary (crash or time-out)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
