#!/usr/bin/env bash
set -u

build=build/unit/ring
mkdir -p "$build"

if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_ring -Mdir "$build/obj" -o tb_ring \
    tests/models/icg_cell.sv tests/models/fakeram_256x128.sv \
    rtl/psu_icg.sv rtl/psu_sram_256x128.sv rtl/psu_ring_*.sv rtl/psu_ring.sv \
    tests/unit/ring/tb_ring.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/tb_ring" +verilator+seed+1 | tee "$build/run.log"
status=${PIPESTATUS[0]}

if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$build/run.log"; then
  exit 1
fi
