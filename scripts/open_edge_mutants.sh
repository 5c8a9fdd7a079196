#!/usr/bin/env bash
# The open-edge step of the reset_reg run against two hand-made mutants of the register side (design review, row G5).
# Builds the testbench on release 1.1's patched copy of the RTL and testbench as it stands, and on that copy with each
# patch of tests/mutants applied, then runs reset_reg at 1.25 and 1.111 ns. The unchanged copy must pass at both
# periods; each mutant must fail at both, on the open-edge step's message. Each run's pairs are printed.
# usage: scripts/open_edge_mutants.sh [SOURCE] [MUTANT.patch ...]
#   SOURCE: the patched copy (default build/isic_reset_eco/src, from make reset-eco-source)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source_dir=${1:-build/isic_reset_eco/src}
shift || true
mutants=("$@")
if [ ${#mutants[@]} -eq 0 ]; then
  mutants=(tests/mutants/open_edge_*.patch)
fi
work=${OPEN_EDGE_BUILD:-build/open_edge_mutants}
periods=(1.25 1.111)
step_message='read raised with the end of a register-port reset at clk phase'

if [ ! -f "$source_dir/rtl/isic_reg_port.sv" ] || [ ! -f "$source_dir/tb/isic_tb.sv" ]; then
  echo "FAIL: no patched copy in $source_dir"
  exit 1
fi
for mutant in "${mutants[@]}"; do
  if [ ! -f "$mutant" ]; then
    echo "FAIL: no mutant $mutant"
    exit 1
  fi
done
if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator is not installed"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# One copy each: the unchanged design, then every mutant
copy() {
  local name=$1
  local patch_file=${2:-}
  mkdir -p "$work/$name"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$work/$name/"
  if [ -n "$patch_file" ]; then
    patch -p1 -F 0 -N --no-backup-if-mismatch -s -d "$work/$name" < "$patch_file" || return 1
  fi
}

build() {
  local name=$1
  local sources=("$work/$name/rtl/isic_pkg.sv")
  for file in "$work/$name"/rtl/*.sv; do
    if [ "$file" != "$work/$name/rtl/isic_pkg.sv" ]; then
      sources+=("$file")
    fi
  done
  sources+=(sim/models/*.v sim/cells/*.v "$work/$name"/tb/*.sv)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
    --top-module isic_tb -Mdir "$work/$name/obj" "${sources[@]}" > "$work/$name/build.log" 2>&1
}

names=(unchanged)
copy unchanged || { echo "FAIL: cannot copy $source_dir"; exit 1; }
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  names+=("$name")
  copy "$name" "$mutant" || { echo "FAIL: $mutant does not apply to $source_dir"; exit 1; }
done

status=0
pids=()
for name in "${names[@]}"; do
  build "$name" &
  pids+=($!)
done
for index in "${!names[@]}"; do
  if ! wait "${pids[$index]}"; then
    echo "FAIL: ${names[$index]} does not build, see $work/${names[$index]}/build.log"
    status=1
  fi
done
[ "$status" -eq 0 ] || exit 1

for name in "${names[@]}"; do
  for period in "${periods[@]}"; do
    log="$work/$name/reset_reg_$period.log"
    timeout 600 "$work/$name/obj/Visic_tb" +test=reset_reg +period_ns="$period" > "$log" 2>&1
    code=$?
    last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      verdict=pass
    else
      verdict=fail
    fi
    first_error=$(grep -m 1 '%Error' "$log" | sed 's/.*Assertion failed in isic_tb.fail: //')
    if [ "$name" = unchanged ]; then
      wanted=pass
    else
      wanted=fail
    fi
    if [ "$verdict" = "$wanted" ] && { [ "$wanted" = pass ] || [[ "$first_error" == "$step_message"* ]]; }; then
      echo "PASS  $name at $period ns: $verdict, as it must"
    else
      echo "FAIL  $name at $period ns: $verdict${first_error:+ ($first_error)}, see $log"
      status=1
    fi
    grep '^open edge' "$log" | sed 's/^/      /'
    if [ "$verdict" = fail ] && [ -n "$first_error" ]; then
      echo "      first error: $first_error"
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "open-edge mutants: PASS"
else
  echo "open-edge mutants: FAIL"
fi
exit "$status"
