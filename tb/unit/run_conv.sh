#!/usr/bin/env bash
# Unit tests of the convolver, sample buffer and tone output, checked against the bit-true model.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ISIC_UNIT_BUILD:-$root/build/conv/unit}
jobs=${ISIC_UNIT_JOBS:-4}
mkdir -p "$build"
passed=0
failed=0

# Convolver vectors from the model: taps, both tails and the expected ecorr of each case.
conv_cases=24
if ! PYTHONPATH="$root/model" python3 - "$build/conv_vectors.hex" "$conv_cases" <<'EOF'
import sys
import numpy as np
import isic_model as model

path = sys.argv[1]
count = int(sys.argv[2])
rng = np.random.default_rng(20261222)

# L, long prefix, order (0 final first, 1 first-pass first, 2 alone), start position, extreme values
fixed = [
    (128, 0, 0, 4096, False),
    (128, 1, 1, 4096, False),
    (100, 0, 0, 4096, False),
    (128, 0, 0, 3968, False),
    (128, 0, 1, 3800, False),
    (100, 0, 0, 3900, False),
    (1, 0, 0, 4000, False),
    (7, 0, 2, 3700, False),
    (64, 1, 0, 4096, False),
    (77, 1, 1, 3900, False),
    (128, 0, 0, 4050, True),
    (128, 1, 2, 3950, True),
    (65, 1, 0, 4096, False),
    (2, 0, 1, 4096, False),
    (3, 0, 0, 3000, False),
    (5, 0, 1, 4096, False),
]


def random_pairs(size, extreme):
    if extreme:
        return rng.choice(np.array([-32768, -32767, 32767]), size=(size, 2))
    return rng.integers(-32768, 32768, size=(size, 2))


def word(pair):
    return (int(pair[0]) & 0xFFFF) | ((int(pair[1]) & 0xFFFF) << 16)


with open(path, "w") as out:
    for number in range(count):
        if number < len(fixed):
            length, long_prefix, order, start, extreme = fixed[number]
        else:
            length = int(rng.integers(1, 129))
            long_prefix = int(rng.integers(0, 2))
            order = int(rng.integers(0, 3))
            start = int(rng.integers(3600, 4097))
            extreme = bool(rng.integers(0, 4) == 0)
        prefix = model.CP_LONG if long_prefix else model.CP_NORMAL
        taps = np.zeros((model.TAPS_MAX, 2), dtype=np.int64)
        taps[:length] = random_pairs(length, extreme)
        previous = random_pairs(model.N, extreme).astype(np.int64)
        current = random_pairs(model.N, extreme).astype(np.int64)
        if order == 2:
            previous[:] = 0
        difference = model.tail_difference(previous, current, prefix)
        expected = model.head_error(taps, difference, bool(long_prefix))
        j = np.arange(1, model.TAPS_MAX + 1)
        record = [length, long_prefix, order, start]
        record += [word(p) for p in taps]
        record += [word(p) for p in previous[model.N - j]]
        record += [word(p) for p in current[model.N - prefix - j]]
        record += [word(p) for p in expected]
        for value in record:
            out.write(f"{value & 0xFFFFFFFF:08x}\n")
EOF
then
  echo "FAIL vector generation"
  failed=$((failed + 1))
fi

# Sample buffer samples and corrections, with the expected head from the model's saturation.
sbuf_symbols=8
if ! PYTHONPATH="$root/model" python3 - "$build/sbuf_vectors.hex" "$sbuf_symbols" <<'EOF'
import sys
import numpy as np
import isic_model as model

path = sys.argv[1]
count = int(sys.argv[2])
rng = np.random.default_rng(7)
lengths = [128, 50, 0, 128, 1, 127, 77, 9]


def word(pair):
    return (int(pair[0]) & 0xFFFF) | ((int(pair[1]) & 0xFFFF) << 16)


with open(path, "w") as out:
    for number in range(count):
        samples = rng.integers(-32768, 32768, size=(model.N, 2))
        samples[:16] = rng.choice(np.array([-32768, 32767, -1, 0]), size=(16, 2))
        corrections = np.zeros((model.TAPS_MAX, 2), dtype=np.int64)
        length = lengths[number % len(lengths)]
        corrections[:length] = rng.integers(-32768, 32768, size=(length, 2))
        corrected = samples.copy()
        corrected[:model.TAPS_MAX] = model.sat16(samples[:model.TAPS_MAX] - corrections)
        record = [length]
        record += [word(p) for p in samples]
        record += [word(p) for p in corrections]
        record += [word(p) for p in corrected[:model.TAPS_MAX]]
        for value in record:
            out.write(f"{value & 0xFFFFFFFF:08x}\n")
EOF
then
  echo "FAIL vector generation"
  failed=$((failed + 1))
fi

sources=(
  "$root/rtl/isic_pkg.sv"
  "$root/rtl/isic_sram_sp.sv"
  "$root"/sim/models/*.v
  "$root/rtl/isic_mac.sv"
  "$root/rtl/isic_tap_buffer.sv"
  "$root/rtl/isic_tail_buffer.sv"
  "$root/rtl/isic_convolver.sv"
  "$root/rtl/isic_correction.sv"
  "$root/rtl/isic_sample_buffer.sv"
  "$root/rtl/isic_tone_out.sv"
)

# build and run one bench, counting its PASS and FAIL lines
run_bench() {
  local name=$1
  local top=$2
  shift 2
  local log="$build/$name.log"
  local options=()
  while [ "$1" != "--" ]; do
    options+=("$1")
    shift
  done
  shift
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module "$top" -Mdir "$build/obj_$name" "${options[@]}" "${sources[@]}" \
      "$root/tb/unit/$top.sv" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$build/obj_$name/V$top" "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|CYCLES|FIGURE)' "$log"
  local good
  local bad
  good=$(grep -c '^PASS' "$log")
  bad=$(grep -c '^FAIL' "$log")
  passed=$((passed + good))
  failed=$((failed + bad))
  if [ "$status" -ne 0 ] || ! grep -q 'passed, .* failed' "$log"; then
    echo "FAIL $name: exit $status before the end of the bench"
    failed=$((failed + 1))
  fi
  if [ "$good" -eq 0 ]; then
    echo "FAIL $name: no check ran"
    failed=$((failed + 1))
  fi
}

for macs in ${ISIC_UNIT_MACS:-2 3 4}; do
  run_bench "conv_m$macs" isic_conv_tb "-GMACS=$macs" -- \
    "+vectors=$build/conv_vectors.hex" "+cases=$conv_cases"
done
run_bench sbuf isic_sbuf_tb -- "+vectors=$build/sbuf_vectors.hex" "+symbols=$sbuf_symbols"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
