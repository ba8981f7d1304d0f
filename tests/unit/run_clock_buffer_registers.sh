#!/bin/sh
# Build and run the unit benches of the clock switch, the elastic buffer and
# the registers.
# Usage: tests/unit/run_clock_buffer_registers.sh [build folder]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit}
mkdir -p "$out"
rtl=$root/rtl
failed=0

build() {
  bench=$1
  shift
  echo "building $bench"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module "$bench" -Mdir "$out/$bench" \
    "$root/tests/unit/$bench.sv" "$@" "$root/tb/kit_cells.sv" > "$out/$bench.build.log" 2>&1
}

# Each run starts from random register contents
run() {
  bench=$1
  seed=$2
  shift 2
  log="$out/${bench}_$seed$(echo "$*" | tr ' +=' '_..').log"
  "$out/$bench/V$bench" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed "$@" > "$log" 2>&1 || true
  if grep -q "^PASS$" "$log" && ! grep -q -e FAIL -e "%Error" "$log"; then
    echo "PASS $bench seed $seed $*"
  else
    echo "FAIL $bench seed $seed $* (see $log)"
    failed=1
  fi
}

build clock_switch_tb "$rtl/dfr_clock_switch.sv" "$rtl/dfr_clock_mux.sv" "$rtl/dfr_clock_gate.sv" "$rtl/dfr_sync.sv"
for seed in 1 2 3 4 5 6 7 8; do
  run clock_switch_tb $seed
done

# clk_a of the faster grade, 1,168.75 MHz
for seed in 1 2 3 4 5 6 7 8; do
  run clock_switch_tb $seed +period_a=855.615
done

build elastic_tb "$rtl/dfr_elastic.sv" "$rtl/dfr_egress.sv" "$rtl/dfr_sync.sv" "$rtl/dfr_reset_sync.sv" \
  "$rtl/dfr_clock_gate.sv" "$rtl/dfr_sram_64x64.sv" "$rtl/models/fakeregfile_64x64.sv" "$root/tb/dfr_fec_divider.sv"
for seed in 1 2 3 4; do
  run elastic_tb $seed
  run elastic_tb $seed +divided
done

build apb_regs_tb "$rtl/dfr_apb_regs.sv" "$rtl/dfr_event_counter.sv" "$rtl/dfr_sync.sv" \
  "$rtl/dfr_reset_sync.sv" "$rtl/dfr_clock_gate.sv"
for seed in 1 2 3 4; do
  run apb_regs_tb $seed
done

exit $failed
