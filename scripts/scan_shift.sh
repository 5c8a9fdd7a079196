#!/usr/bin/env bash
# Scan shift check of the stitched isic netlist
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
break_kind=""
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --break) break_kind=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--break swap|cut|enable] [--seed N]" >&2; exit 2 ;;
  esac
done

# The routed netlist when there is one, else the placed one, which is the first with chains.
if [ -z "$netlist" ]; then
  netlist=$root/build/isic/route.v
  [ -f "$netlist" ] || netlist=$root/build/isic/place.v
fi
work=${SCAN_WORK:-$root/build/scan}${break_kind:+/$break_kind}
threads=4
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/obj_dir" "$work"/chains.* "$work"/*.log "$work"/cells* "$work"/empty_*
if [ ! -s "$netlist" ]; then
  echo "no netlist at $netlist"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "netlist $netlist"

# The flow may rewrite the netlist while this runs, so the check works on a copy.
cp "$netlist" "$work/netlist.v"

# Broken copy
if [ -n "$break_kind" ]; then
  ISIC_BUILD_DIR=$work ISIC_THREADS=$threads SCAN_NETLIST=$work/netlist.v SCAN_BREAK=$break_kind \
    openroad -exit -no_splash "$root/scripts/scan_break.tcl" > "$work/break.log" 2>&1
  if [ $? -ne 0 ] || ! grep '^broke' "$work/break.log"; then
    tail -n 20 "$work/break.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# Chain trace
ISIC_BUILD_DIR=$work ISIC_THREADS=$threads SCAN_NETLIST=$work/netlist.v SCAN_OUT_DIR=$work \
  openroad -exit -no_splash "$root/scripts/scan_trace.tcl" > "$work/trace.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$work/chains.txt" ] || [ ! -s "$work/chains.svh" ]; then
  tail -n 20 "$work/trace.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Cell models
# The cells are built from the kit's Liberty, because with the kit's Verilog models each routed chain returned
# its pattern after about half its length, a race of their flops behind the clock tree. The clock gate has no
# function in Liberty and takes the project's model.
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in RVT LVT SLVT; do
  for lib in "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_TT_nldm_*.lib*; do
    reads="$reads read_liberty -ignore_miss_func $lib;"
  done
done
TMPDIR=/tmp yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1
if [ $? -ne 0 ] || ! grep -q '^module SDFHx1_ASAP7_75t_R' "$work/cells.v"; then
  tail -n 20 "$work/cells.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Tap, filler and decap cells are empty, and the kit lists them for RVT only.
cells=("$work/cells.v")
for vt in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v" > "$work/empty_$vt.v"
  cells+=("$work/empty_$vt.v")
done

# Simulation
models=("$root"/sim/models/*.v "$root"/sim/cells/*.v)
start=$(date +%s)
verilator --binary --timing -j $threads --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -I"$work" --Mdir "$work/obj_dir" \
  "$root/tests/scan/scan_macro_monitor.sv" "$root/tests/scan/scan_shift_tb.sv" \
  "$work/netlist.v" "${models[@]}" "${cells[@]}" > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj_dir/Vscan_shift_tb" ]; then
  grep -m 20 '%Error' "$work/build.log" || tail -n 20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
timeout 1800 "$work/obj_dir/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$work/shift.log" 2>&1
status=$?
echo "simulation built and ran in $(( $(date +%s) - start )) s (exit $status)"
grep '^macro enable' "$work/shift.log"

# Table
# A chain passes when its trace found no fault and the simulation saw the pattern at exactly its length.
passed=0
failed=0
printf '%-6s %7s %-8s %-8s %-6s %s\n' chain length clock inverts result detail
for chain in 0 1 2 3 4 5 6 7; do
  read -r _ _ length clock inverts last problems < <(grep "^chain $chain " "$work/chains.txt")
  shift_line=$(grep "^shift chain $chain " "$work/shift.log")
  observed=$(sed -n 's/.* observed \(.*\) \(PASS\|FAIL\)$/\1/p' <<< "$shift_line")
  if [ "$problems" = ok ] && [ "${shift_line##* }" = PASS ]; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  case ${observed:-none} in
    none) detail="pattern never returned, last flop $last" ;;
    *) detail="pattern returned after $observed, last flop $last" ;;
  esac
  [ "$problems" = ok ] || detail="$problems; $detail"
  printf '%-6s %7s %-8s %-8s %-6s %s\n' "$chain" "$length" "$clock" "$inverts" "$result" "$detail"
done

# Flops off every chain
read -r _ flops orphans first_orphan < <(grep '^flops ' "$work/chains.txt")
if [ "${orphans:-1}" -eq 0 ]; then
  passed=$((passed + 1))
  echo "scan flops on a chain: $flops of $flops, PASS"
else
  failed=$((failed + 1))
  echo "scan flops on a chain: $((flops - orphans)) of $flops ($first_orphan and $((orphans - 1)) more are not), FAIL"
fi

# Macro enables in shift
macro_line=$(grep '^shift macros ' "$work/shift.log")
if [ "${macro_line##* }" = PASS ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
echo "macro enables in shift: ${macro_line:-no result from the simulation, FAIL}"

if ! grep -q '^shift done' "$work/shift.log" || [ $status -ne 0 ]; then
  failed=$((failed + 1))
  echo "simulation did not finish: FAIL"
  tail -n 5 "$work/shift.log"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
