#!/usr/bin/env bash
# Checks run on every landing. Each step is run even if an earlier one failed; the exit code is 1 if any failed.
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Sign-off's verdict line decides; FAIL and ERROR exit non-zero.
signoff_step() {
  signoff run signoff/isic.toml -j "$threads" "$@"
}

# model and units
step model python3 -m pytest -q model
step engine_unit bash tb/unit/run_engine.sh
step datapath_unit bash tb/unit/run_conv.sh
step four_state make four-state

# function
step function signoff_step --only lock,design,bench,coverage,mutants --out "$out/function"
step known_misses bash tb/run_bench.sh

# function of release 1.1, on the patched copy of the RTL and testbench, with the updated kit its corners read
step reset_eco_source make reset-eco-source kit-eco
step reset_eco_function signoff run signoff/isic_reset_eco.toml -j "$threads" --only lock,design,bench --out "$out/reset_eco_function"

# function of the 900 MHz grade (release 1.2), on its source copy, with the updated kit its corners read
step grade_source make grade-source kit-eco
step grade_function signoff run signoff/isic_900.toml -j "$threads" --only lock,design,bench --out "$out/grade_function"

# flow through placement
step place make place THREADS="$threads"
step check_placed make check-placed
step equivalence make equivalence THREADS="$threads"
step early signoff_step --early build/isic/place.def --out "$out/early"
step check_floorplan make check-floorplan
step slvt_share make slvt-share
step acc_loop make acc-loop
step scan_shift bash scripts/scan_shift.sh --netlist build/isic/place.v

# flow of the grade through placement
step grade_place make grade-place THREADS="$threads"
step grade_check_placed make check-placed BUILD=build/isic_900
step grade_early signoff run signoff/isic_900.toml -j "$threads" --early build/isic_900/place.def --out "$out/grade_early"

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
