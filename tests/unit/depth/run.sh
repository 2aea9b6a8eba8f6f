#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../../.."
build=build/unit/depth
mkdir -p "$build"

# VECTORS
# name, kind, count, seed
sets=(
  "viewport_a viewport 3000 1"
  "viewport_b viewport 3000 2"
  "wide_a wide 3000 3"
  "wide_b wide 3000 4"
  "corner corner 0 5"
)
for set in "${sets[@]}"; do
  read -r name kind count seed <<< "$set"
  if ! python3 tests/unit/depth/vectors.py "$build/$name" --kind "$kind" --count "$count" --seed "$seed"; then
    echo "vector generation failed for $name"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# BUILD
sources=(
  rtl/psu_icg.sv
  tests/models/icg_cell.sv
  rtl/psu_mul24.sv
  rtl/psu_fma.sv
  rtl/psu_int_to_float.sv
  rtl/psu_recip_seed.sv
  rtl/psu_setup.sv
  rtl/psu_depth.sv
  tests/unit/depth/tb_depth.sv
)
if ! verilator --binary --timing -O2 -j 3 --top-module tb_depth -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
# vector set, stall percent, offer percent, reset cycle, seed
runs=(
  "viewport_a 0 100 0 1"
  "viewport_b 20 90 0 2"
  "wide_a 25 95 0 3"
  "wide_b 10 70 5000 4"
  "corner 15 100 0 5"
)
passed=0
failed=0
status=0
for run in "${runs[@]}"; do
  read -r name stall offer reset seed <<< "$run"
  count=$(cat "$build/$name/count" 2> /dev/null)
  if [[ ! "$count" =~ ^[0-9]+$ ]]; then
    echo "$name: no vector count"
    failed=$((failed + 1))
    status=1
    continue
  fi
  log="$build/$name.log"
  timeout 60 "$build/obj/Vtb_depth" +vectors="$build/$name" +count="$count" +stall="$stall" \
    +offer="$offer" +reset="$reset" +seed="$seed" > "$log" 2>&1
  result=$(grep -m1 '^RESULT ' "$log")
  if [[ -z "$result" ]] || ! grep -q '^BENCH PASS$' "$log"; then
    status=1
  fi
  if [[ "$result" =~ passed=([0-9]+)\ failed=([0-9]+)\ lost=([0-9]+) ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    # a run that fails without a reset has lost descriptors, and they count as failed
    if [[ "$reset" == 0 ]]; then
      failed=$((failed + BASH_REMATCH[3]))
    fi
  else
    failed=$((failed + count))
  fi
  printf '%-12s stall %2s%%  %s  %s\n' "$name" "$stall" "${result:-no result}" "$(grep -m1 '^BENCH' "$log" || echo 'BENCH FAIL: no verdict')"
  grep -m5 '^ERROR' "$log"
done

echo "$passed passed, $failed failed"
if [[ $failed -ne 0 ]]; then
  status=1
fi
exit $status
