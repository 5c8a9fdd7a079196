#!/usr/bin/env bash
# The reset-order fix of release 1.4 against its hand-made mutants (design review, row D4).
# Builds the testbench on the fixed copy of the RTL and testbench as it stands, and on that copy with each patch of
# tests/mutants/reset_order_*.patch applied, then runs reset_both (the release-order sweep) and reset_reg (the locked
# register-port reset run) at 1.25 ns. The unchanged copy must pass both runs; each mutant must fail at least one.
# usage: scripts/reset_order_mutants.sh [SOURCE] [MUTANT.patch ...]
#   SOURCE: the fixed copy (default build/isic_compact_eco/src, from make compact-eco-source)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source_dir=${1:-build/isic_compact_eco/src}
shift || true
mutants=("$@")
if [ ${#mutants[@]} -eq 0 ]; then
  mutants=(tests/mutants/reset_order_*.patch)
fi
work=${RESET_ORDER_BUILD:-build/reset_order_mutants}
threads=${THREADS:-4}
period=1.25
runs=("+test=reset_both +seed=7" "+test=reset_reg")

if [ ! -f "$source_dir/rtl/isic_reg_port.sv" ] || [ ! -f "$source_dir/tb/isic_tb.sv" ]; then
  echo "FAIL: no fixed copy in $source_dir"
  exit 1
fi
for plusargs in "${runs[@]}"; do
  if ! grep -qxF -- "$plusargs" "$source_dir/tb/runs.txt"; then
    echo "FAIL: $plusargs is not a run of $source_dir/tb/runs.txt"
    exit 1
  fi
done
if ! grep -q 'run_release_order' "$source_dir/tb/isic_tb.sv"; then
  echo "FAIL: the testbench in $source_dir has no release-order sweep"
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
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 1 \
    --top-module isic_tb -Mdir "$work/$name/obj" "${sources[@]}" > "$work/$name/build.log" 2>&1
}

names=(unchanged)
copy unchanged || { echo "FAIL: cannot copy $source_dir"; exit 1; }
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  names+=("$name")
  copy "$name" "$mutant" || { echo "FAIL: $mutant does not apply to $source_dir"; exit 1; }
  if diff -rq "$work/unchanged/rtl" "$work/$name/rtl" > /dev/null; then
    echo "NOTE: $name leaves the RTL unchanged"
  fi
done

# One build per thread, each on one thread
status=0
for ((first = 0; first < ${#names[@]}; first += threads)); do
  pids=()
  for name in "${names[@]:first:threads}"; do
    build "$name" &
    pids+=($!)
  done
  for index in "${!pids[@]}"; do
    name=${names[$((first + index))]}
    if ! wait "${pids[$index]}"; then
      echo "FAIL: $name does not build, see $work/$name/build.log"
      status=1
    fi
  done
done
[ "$status" -eq 0 ] || exit 1

for name in "${names[@]}"; do
  failed_runs=0
  for plusargs in "${runs[@]}"; do
    run_name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$work/$name/$run_name.log"
    start=$(date +%s.%N)
    timeout 600 "$work/$name/obj/Visic_tb" $plusargs +period_ns="$period" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      printf '      %-30s %-28s pass  %5.1f s\n' "$name" "$run_name" "$seconds"
    else
      failed_runs=$((failed_runs + 1))
      printf '      %-30s %-28s fail  %5.1f s\n' "$name" "$run_name" "$seconds"
      first_error=$(grep -m 1 '%Error' "$log" | sed 's/.*Assertion failed in isic_tb.fail: //')
      if [ -n "$first_error" ]; then
        echo "        first error: $first_error"
      fi
    fi
  done
  if [ "$name" = unchanged ] && [ "$failed_runs" -eq 0 ]; then
    echo "PASS  unchanged: passes every run, as it must"
  elif [ "$name" = unchanged ]; then
    echo "FAIL  unchanged: fails $failed_runs run(s), see $work/$name"
    status=1
  elif [ "$failed_runs" -gt 0 ]; then
    echo "PASS  $name: fails $failed_runs of ${#runs[@]} runs, as it must"
  else
    echo "FAIL  $name: survives every run, see $work/$name"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "reset-order mutants: PASS"
else
  echo "reset-order mutants: FAIL"
fi
exit "$status"
