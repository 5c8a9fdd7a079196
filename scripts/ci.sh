#!/usr/bin/env bash
# Checks run on every landing. Each step is run even if an earlier one failed; the exit code is 1 if any failed.
# After the unit checks and the source copies, the function checks and each level's flow run as groups side by side,
# each group's steps in order, so that CI stays near its 20-minute aim with five levels.
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
results="$out/results"
rm -rf "$results"
mkdir -p "$results"

# One step: its log in $out, its verdict line on stdout and in the results file of its group
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results/${group:-main}"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/    /'
    } | tee -a "$results/${group:-main}"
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
step fft_read_reset make fft-read-reset
step fft_read_reset_mutant make fft-read-reset-mutant

# Source copies and the kit copy, which the groups below share, made once before they start
step sources make reset-eco-source grade-source kit-eco compact-eco-source

# function
function_group() {
  step function signoff_step --only lock,design,bench,coverage,mutants --out "$out/function"
  step known_misses bash tb/run_bench.sh
}

# function of release 1.1, on the patched copy of the RTL and testbench, with the updated kit its corners read, and
# of the 900 MHz grade (release 1.2), on its source copy. The area-reduced derivative (release 1.3) has release 1.1's
# source copy, and so these checks. Its ECO level (release 1.4) gets the same checks on its own copy, and sign-off's
# early check on its synthesis, since its layout starts from the routed base.
copies_group() {
  step reset_eco_function signoff run signoff/isic_reset_eco.toml -j "$threads" --only lock,design,bench --out "$out/reset_eco_function"
  step grade_function signoff run signoff/isic_900.toml -j "$threads" --only lock,design,bench --out "$out/grade_function"
  step compact_eco_function signoff run signoff/isic_compact_eco.toml -j "$threads" --only lock,design,bench --out "$out/compact_eco_function"
  step compact_eco_synth make compact-eco-synth THREADS="$threads"
  step compact_eco_early signoff run signoff/isic_compact_eco.toml -j "$threads" --early build/isic_compact_eco/synth.v --out "$out/compact_eco_early"
  step route_overflow_reading bash scripts/check_route_overflow.sh tools/logs/global_route_overflow.log
  step reset_order_mutants make reset-order-mutants THREADS=4
}

# flow through placement
isic_group() {
  step place make place THREADS="$threads"
  step check_placed make check-placed
  step equivalence make equivalence THREADS="$threads"
  step early signoff_step --early build/isic/place.def --out "$out/early"
  step check_floorplan make check-floorplan
  step slvt_share make slvt-share
  step acc_loop make acc-loop
  step scan_shift bash scripts/scan_shift.sh --netlist build/isic/place.v
}

# flow of the grade through placement, then that of the area-reduced derivative: its placed design, its floorplan
# against its own outline and its spare cells, the same check failing on a moved outline, a changed pin order, a chain
# that ends on a spare flop and a spare cluster in a macro's halo, and sign-off's early check (lock included). Both read
# the kit copy's key, so they run in one group.
derived_group() {
  step grade_place make grade-place THREADS="$threads"
  step grade_check_placed make check-placed BUILD=build/isic_900
  step grade_early signoff run signoff/isic_900.toml -j "$threads" --early build/isic_900/place.def --out "$out/grade_early"
  step compact_place make compact-place THREADS="$threads"
  step compact_check_placed make compact-check-placed
  step compact_floorplan make compact-floorplan-check COMPACT_CHECK_DEF=build/isic_compact/place.def
  step compact_floorplan_moved make compact-floorplan-moved
  step compact_pin_order_changed make compact-pin-order-changed
  step compact_spare_chain_end make compact-spare-chain-end
  step compact_spare_in_halo make compact-spare-in-halo
  step compact_early signoff run signoff/isic_compact.toml -j "$threads" --early build/isic_compact/place.def --out "$out/compact_early"
}

pids=""
for group in function copies isic derived; do
  ( "${group}_group" ) &
  pids="$pids $!"
done
unset group
for pid in $pids; do
  wait "$pid"
done

passed=$(cat "$results"/* | grep -c '^PASS ')
failed=$(cat "$results"/* | grep -c '^FAIL ')
failures=$(cat "$results"/* | sed -n 's/^FAIL \([^ ]*\) .*/\1/p' | tr '\n' ' ')
echo "failed: ${failures:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
