#!/usr/bin/env bash
set -u

out=build/unit/back
mkdir -p "$out"

rtl_common="rtl/psu_icg.sv tests/models/icg_cell.sv rtl/psu_reset_sync.sv rtl/psu_sync.sv"
queue_sources="$rtl_common rtl/psu_queue.sv rtl/psu_sram_64x256.sv tests/models/fakeram7_64x256.sv rtl/psu_stall.sv tests/unit/back/tb_queue.sv"
regs_sources="$rtl_common rtl/psu_regs.sv rtl/psu_regs_counter.sv rtl/psu_reg_port.sv tests/unit/back/tb_regs.sv"

passed=0
failed=0

build() {
  local name=$1
  shift
  rm -rf "$out/obj_$name"
  if verilator --binary --timing -j 2 -Wno-fatal --x-assign unique --x-initial unique \
       --top-module "tb_$name" --Mdir "$out/obj_$name" -o "tb_$name" "$@" \
       > "$out/build_$name.log" 2>&1; then
    return 0
  fi
  echo "build of tb_$name failed, see $out/build_$name.log"
  return 1
}

run() {
  local name=$1
  local label=$2
  shift 2
  local log="$out/$label.log"
  if [ ! -x "$out/obj_$name/tb_$name" ]; then
    echo "FAIL $label (no binary)"
    failed=$((failed + 1))
    return
  fi
  timeout 60 "$out/obj_$name/tb_$name" +verilator+quiet +verilator+rand+reset+2 "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $label: $(grep -E '^(FIGURE|beats|register clock)' "$log" | head -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL $label (exit $status), see $log"
    grep -E 'ERROR|BENCH FAIL|%Error' "$log" | head -n 5
    failed=$((failed + 1))
  fi
}

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

build queue $queue_sources
build regs $regs_sources

run queue queue_random_1 +verilator+seed+1
run queue queue_random_2 +verilator+seed+2
run queue queue_random_3 +verilator+seed+3
run queue queue_throughput +verilator+seed+4 +throughput
run regs regs_1 +verilator+seed+1
run regs regs_2 +verilator+seed+2
run regs regs_3 +verilator+seed+3
run regs regs_4 +verilator+seed+4
run regs regs_fast_clock_5 +verilator+seed+5 +fast_register_clock
run regs regs_fast_clock_6 +verilator+seed+6 +fast_register_clock

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
