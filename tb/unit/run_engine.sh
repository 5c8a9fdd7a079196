#!/bin/sh
# Build and run the engine unit testbench in Verilator: run_engine.sh [case folder] [seed]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=${1:-$root/tests/cases/engine}
seed=${2:-1}
build=${ENGINE_BUILD:-$root/build/unit/engine}
mkdir -p "$build"

rtl="isic_sram_sp isic_sram_2p isic_clock_gate isic_engine isic_engine_stage isic_butterfly isic_cmul
  isic_w16 isic_twiddle isic_twiddle_w256 isic_delay_flops isic_delay_regfile isic_delay_sram"
sources=""
for name in $rtl; do
  sources="$sources $root/rtl/$name.sv"
done

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module isic_engine_tb -Mdir "$build" -o engine_tb \
  $sources "$root"/sim/models/*.v "$root"/sim/cells/*.v "$root"/tb/unit/isic_engine_tb.sv \
  > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

set +e
"$build/engine_tb" +case="$case_dir" +seed="$seed" > "$build/run.log" 2>&1
set -e
grep -v '^- ' "$build/run.log"
last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$last" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
case "$last" in
  *" passed, 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
