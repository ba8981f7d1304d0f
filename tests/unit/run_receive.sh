#!/bin/sh
# Build and run the unit benches of the receive datapath in the simulator.
# Usage: tests/unit/run_receive.sh [--offsets "32 16 8"] [--no-compact] [build folder]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
widths="32 16 8"
compact=1
while [ $# -gt 0 ]; do
  case "$1" in
    --offsets) widths=$2; shift 2 ;;
    --no-compact) compact=0; shift ;;
    *) break ;;
  esac
done
out=${1:-$root/build/unit_receive}
mkdir -p "$out"
rtl="$root/tb/kit_cells.sv $root/rtl/dfr_clock_gate.sv $root/rtl/dfr_ingress.sv $root/rtl/dfr_position.sv
     $root/rtl/dfr_correlator.sv $root/rtl/dfr_lock.sv $root/rtl/dfr_extract.sv
     $root/rtl/dfr_pilot_fifo.sv $root/rtl/dfr_train_fifo.sv $root/rtl/dfr_compact.sv"
passes=0
failures=0

# Build the bench once for each number of hunt offsets
build() {
  offsets=$1
  echo "building receive_tb with $offsets hunt offsets"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -GHUNT_OFFSETS=$offsets --top-module receive_tb -Mdir "$out/receive_$offsets" \
    $root/tb/dfr_model_pkg.sv $rtl $root/tests/unit/receive_tb.sv > "$out/receive_$offsets.build.log" 2>&1 ||
    { echo "FAIL build of receive_tb with $offsets hunt offsets (see $out/receive_$offsets.build.log)"; exit 1; }
}

run() {
  offsets=$1
  shift
  name=$(echo "$*" | tr ' +=' '_..')
  log="$out/receive_${offsets}_$name.log"
  "$out/receive_$offsets/Vreceive_tb" "$@" > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|BENCH ERROR\|Assertion failed" "$log"; then
    echo "PASS $offsets offsets $*"
    passes=$((passes + 1))
  else
    echo "FAIL $offsets offsets $* (see $log)"
    failures=$((failures + 1))
  fi
}

# Compaction alone, with window flags that the framing never produces
if [ $compact -eq 1 ]; then
  echo "building compact_tb"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module compact_tb \
    -Mdir "$out/compact" $root/tb/kit_cells.sv $root/rtl/dfr_clock_gate.sv $root/rtl/dfr_compact.sv \
    $root/tests/unit/compact_tb.sv > "$out/compact.build.log" 2>&1
  for seed in 1 2 3 4; do
    log="$out/compact_$seed.log"
    "$out/compact/Vcompact_tb" +seed=$seed > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|BENCH ERROR\|Assertion failed" "$log"; then
      echo "PASS compact_tb +seed=$seed"
      passes=$((passes + 1))
    else
      echo "FAIL compact_tb +seed=$seed (see $log)"
      failures=$((failures + 1))
    fi
  done
fi

# Run every case at each number of hunt offsets asked for
for offsets in $widths; do
  case $offsets in
    8|16|32) ;;
    *) echo "FAIL: $offsets hunt offsets is not an allowed value"; exit 1 ;;
  esac
  build $offsets
  for test in basic gaps lanes misses switch stall tiny reset offsets lock_edges hunt_edges switch_edges lock_reset; do
    for seed in 1 2; do
      run $offsets +test=$test +seed=$seed
    done
  done
  run $offsets +test=offsets +seed=3
done

echo "$passes passed, $failures failed"
[ $passes -gt 0 ] && [ $failures -eq 0 ]
