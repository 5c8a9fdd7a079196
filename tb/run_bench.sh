#!/usr/bin/env bash
# Build the testbench in Verilator, run every line of tb/runs.txt and check the known misses of tb/misses.txt.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
period_ns=${PERIOD_NS:-1.25}
mkdir -p "$build"
cd "$root"

# sources, package first
sources=(rtl/isic_pkg.sv)
for file in rtl/*.sv; do
  if [ "$file" != rtl/isic_pkg.sv ]; then
    sources+=("$file")
  fi
done
sources+=(sim/models/*.v sim/cells/*.v tb/*.sv)

# build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module isic_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# runs
passed=0
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  if [ -z "$plusargs" ]; then
    continue
  fi
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  timeout 600 "$build/obj/Visic_tb" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ' -)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-32s %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-32s %6.1f s  see %s\n' "$name" "$seconds" "$log"
    grep -m 3 '%Error' "$log" | sed 's/^/      /'
  fi
done < tb/runs.txt
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

# Known misses of the design: each must still fail, with its listed message
while IFS='|' read -r plusargs message; do
  if [ -z "$plusargs" ] || [ "${plusargs:0:1}" = "#" ]; then
    continue
  fi
  plusargs=$(echo "$plusargs" | sed 's/ *$//')
  message=$(echo "$message" | sed 's/^ *//')
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$name.log"
  timeout 600 "$build/obj/Visic_tb" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
  if { [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; } && [ -n "$message" ] && grep -qF -- "$message" "$log"; then
    passed=$((passed + 1))
    printf 'MISS  %-32s fails as listed: %s\n' "$name" "$message"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-32s does not fail as listed in tb/misses.txt, see %s\n' "$name" "$log"
  fi
done < tb/misses.txt

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
