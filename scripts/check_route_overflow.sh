#!/usr/bin/env bash
# Overflow reading of the derivative's route stage, on route logs and on copies with the lines it reads removed or garbled
cd "$(dirname "$0")/.."
logs=("$@")
if [ ${#logs[@]} -eq 0 ]; then
  logs=(build/isic_compact/reports/route_global.log tools/logs/global_route_overflow.log)
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

verdict() {
  if [ "$1" = ok ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# Prints "edges N tracks N lines {N ...}", or fails as the route stage does
read_overflow() {
  tclsh /dev/stdin "$1" <<'TCL'
source tools/hooks/route_overflow.tcl
set overflow [route_overflow [lindex $argv 0]]
puts "edges [dict get $overflow edges] tracks [dict get $overflow tracks] lines [dict get $overflow lines]"
TCL
}

# A copy that must not be read
expect_failure() {
  local copy=$1 what=$2 output
  if output=$(read_overflow "$copy" 2>&1); then
    verdict bad "$what: read as $output"
  else
    verdict ok "$what: refused ($(echo "$output" | head -n 1 | sed 's/^route_overflow: //'))"
  fi
}

for log in "${logs[@]}"; do
  name=$(basename "$log")
  if [ ! -s "$log" ]; then
    verdict bad "$log: no log"
    continue
  fi
  if ! result=$(read_overflow "$log" 2>&1); then
    verdict bad "$log: not read: $result"
    continue
  fi
  verdict ok "$log: $result"

  # The stage's own figure, where it stands beside the log
  report=$(dirname "$log")/route_overflow.txt
  if [ -f "$report" ]; then
    recorded=$(awk '$1 == "adjusted_capacity_overflow_edges" { print $2 }' "$report")
    edges=$(echo "$result" | awk '{ print $2 }')
    if [ "$recorded" = "$edges" ]; then
      verdict ok "$report: $recorded edges, as read"
    else
      verdict bad "$report: '$recorded' edges, read $edges"
    fi
  fi

  : > "$work/$name.empty"
  expect_failure "$work/$name.empty" "$name emptied"
  expect_failure "$work/$name.missing" "$name missing"
  sed 's/[0-9]/x/g' "$log" > "$work/$name.garbled"
  expect_failure "$work/$name.garbled" "$name with every digit garbled"
  for line in $(echo "$result" | sed 's/^.*lines //' | tr -d '{}'); do
    sed "${line}d" "$log" > "$work/$name.cut$line"
    expect_failure "$work/$name.cut$line" "$name without line $line"
    sed "${line}s/[0-9]/x/g" "$log" > "$work/$name.garbled$line"
    expect_failure "$work/$name.garbled$line" "$name with line $line garbled"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
