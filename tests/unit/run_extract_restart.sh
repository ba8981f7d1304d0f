#!/bin/sh
# Build and run the unit bench of training extraction at a new setting.
# Usage: tests/unit/run_extract_restart.sh [--space] [build folder] [extraction source] [training FIFO source]
# --space runs the cases in which a released sequence must free its space for
# the next window, most of them with the estimator stalled.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
space=
if [ "$1" = "--space" ]; then
  space=+space
  shift
fi
out=${1:-$root/build/unit_extract_restart}
extract=${2:-$root/rtl/dfr_extract.sv}
train_fifo=${3:-$root/rtl/dfr_train_fifo.sv}
mkdir -p "$out"
passes=0
failures=0

echo "building extract_restart_tb with $extract and $train_fifo"
verilator --binary --timing --assert -j "${CHECK_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module extract_restart_tb \
  -Mdir "$out/extract_restart" $root/tb/kit_cells.sv $root/rtl/dfr_clock_gate.sv $root/rtl/dfr_ingress.sv \
  $root/rtl/dfr_position.sv $root/rtl/dfr_correlator.sv $root/rtl/dfr_lock.sv "$extract" \
  "$train_fifo" $root/tests/unit/extract_restart_tb.sv > "$out/extract_restart.build.log" 2>&1 ||
  { echo "FAIL build of extract_restart_tb (see $out/extract_restart.build.log)"; exit 1; }

run() {
  name=$(echo "$*" | tr ' +=' '_..')
  log="$out/extract_restart$name.log"
  status=0
  "$out/extract_restart/Vextract_restart_tb" "$@" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|BENCH ERROR\|%Error" "$log"; then
    echo "PASS extract_restart_tb $* ($(grep '^extract_restart_tb: [0-9]* cases' "$log" | cut -d' ' -f2-))"
    passes=$((passes + 1))
  else
    echo "FAIL extract_restart_tb $* (exit $status, see $log)"
    grep "^  FAIL\|BENCH ERROR\|BENCH FAIL" "$log" | head -n 4 | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

# Every boundary lane at each training length, then two runs with gaps in the input
for training in 8 12 16 24 32; do
  run $space +training=$training +seed=1
done
run $space +training=16 +seed=2 +gaps=10
run $space +training=32 +seed=3 +gaps=10

echo "extract_restart: $passes passed, $failures failed"
[ $passes -gt 0 ] && [ $failures -eq 0 ]
