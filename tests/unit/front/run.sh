#!/usr/bin/env bash
# Builds the front-end unit bench once and runs each of its tests.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

build=build/unit/front
tests="reset rate fifo count stall lanes random"
mkdir -p "$build"

passed=0
failed=0

if ! python3 tests/unit/front/vectors.py "$build/vectors.hex" > "$build/vectors.log" 2>&1; then
  echo "vector generation failed, see $build/vectors.log"
elif ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
    --top-module tb_front -Mdir "$build/obj" -o tb_front \
    rtl/psu_reset_sync.sv rtl/psu_icg.sv rtl/psu_input.sv rtl/psu_broadcast.sv \
    rtl/psu_lane.sv rtl/psu_fadd.sv rtl/psu_passthrough.sv \
    tests/models/icg_cell.sv tests/unit/front/tb_front.sv > "$build/build.log" 2>&1; then
  echo "bench build failed, see $build/build.log"
else
  for test in $tests; do
    timeout 30 "$build/obj/tb_front" +verilator+quiet +test="$test" +vectors="$build/vectors.hex" \
      > "$build/$test.log" 2>&1
    if [ "$(tail -n 1 "$build/$test.log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/$test.log"; then
      passed=$((passed + 1))
      echo "PASS $test"
    else
      failed=$((failed + 1))
      echo "FAIL $test ($build/$test.log)"
    fi
  done
fi

if [ $passed -eq 0 ] && [ $failed -eq 0 ]; then
  failed=$(echo $tests | wc -w)
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
