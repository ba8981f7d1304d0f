#!/bin/sh
# Build the register unit bench and run its back-to-back APB accesses.
# Usage: tests/unit/run_apb_back_to_back.sh [build folder]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit_apb_back_to_back}
mkdir -p "$out"
rtl=$root/rtl
failed=0

# Build the bench as the unit runner does
echo "building apb_regs_tb"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module apb_regs_tb -Mdir "$out/apb_regs_tb" \
  "$root/tests/unit/apb_regs_tb.sv" "$rtl/dfr_apb_regs.sv" "$rtl/dfr_event_counter.sv" "$rtl/dfr_sync.sv" \
  "$rtl/dfr_reset_sync.sv" "$rtl/dfr_clock_gate.sv" "$root/tb/kit_cells.sv" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

# Run two seeds with the accesses back to back
for seed in 1 2; do
  log="$out/apb_regs_tb_$seed.log"
  "$out/apb_regs_tb/Vapb_regs_tb" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed +back_to_back \
    > "$log" 2>&1 || true
  if grep -q "^PASS$" "$log" && grep -q "back-to-back accesses checked" "$log" && ! grep -q -e FAIL -e "%Error" "$log"; then
    echo "PASS apb_regs_tb seed $seed +back_to_back"
  else
    echo "FAIL apb_regs_tb seed $seed +back_to_back (see $log)"
    grep -m 4 "^FAIL" "$log" | sed 's/^/  /'
    failed=1
  fi
done
exit $failed
