#!/bin/sh
# Build and run the input to SRAM latency bench on the whole block.
# Usage: tests/unit/run_latency.sh [--rtl folder] [--gap-edges] [build folder]
# --rtl takes the design files from a copy of rtl/ instead of rtl/.
# --gap-edges runs the input with gaps against 11 edges counted in clk_rx
# cycles instead of the bound runs.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
if [ "$1" = "--rtl" ]; then
  rtl=$(cd "$2" && pwd)
  shift 2
fi
cases=bound
if [ "$1" = "--gap-edges" ]; then
  cases=gap-edges
  shift
fi
out=${1:-$root/build/unit_latency}
mkdir -p "$out"
passes=0
failures=0

# List the sources in the order of design.json
files=$out/files.f
{
  echo "$root/tb/kit_cells.sv"
  ls "$rtl"/models/*.sv
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" |
    sed "s|^rtl/|$rtl/|"
  echo "$root/tb/dfr_model_pkg.sv"
  echo "$root/tests/unit/latency_tb.sv"
} > "$files"
while read -r file; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done < "$files"

echo "building latency_tb from $rtl"
start=$(date +%s)
verilator --binary --timing --assert -j "${CHECK_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb -Mdir "$out/latency" -f "$files" > "$out/latency.build.log" 2>&1 ||
  { echo "FAIL build of latency_tb (see $out/latency.build.log)"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

run() {
  name=$(echo "$*" | tr ' +=' '_..')
  log="$out/latency$name.log"
  status=0
  begin=$(date +%s)
  "$out/latency/Vlatency_tb" "$@" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH ERROR\|BENCH FAIL\|%Error" "$log"; then
    echo "PASS latency_tb $* ($(grep '^latency_tb: [0-9]* symbols' "$log" | cut -d' ' -f2-), $(( $(date +%s) - begin )) s)"
    passes=$((passes + 1))
  else
    echo "FAIL latency_tb $* (exit $status, see $log)"
    grep "BENCH ERROR\|BENCH FAIL\|%Error" "$log" | head -n 4 | sed 's/^/  /'
    failures=$((failures + 1))
  fi
  grep -E '^latency_tb: (phase [0-9]+(, [^:]*:| +[0-9]+\+? +edges)|[1-9][0-9]* of [0-9]+ input cycles idle)' "$log" |
    sed 's/^latency_tb: /  /'
}

if [ $cases = gap-edges ]; then
  # Idle cycles lengthen the packing wait in clk_rx edges
  run +length=128 +training=32 +spacing=16 +distance=34 +superframes=40 +seed=8 +gaps=20
  run +mode=B +length=161 +training=32 +spacing=16 +distance=38 +superframes=60 +seed=9 +gaps=30
  echo "latency: $passes passed, $failures failed"
  [ $passes -gt 0 ] && [ $failures -eq 0 ]
  exit
fi

# The worst case needs 32 training symbols and two pilots in two words.
# At N = 128 the training keeps its lane, which must be one that reaches it.
run +length=128 +training=32 +spacing=16 +distance=34 +superframes=40 +seed=1
run +length=128 +training=32 +spacing=16 +distance=53 +superframes=40 +seed=2

# Other lengths move the training across the lanes
run +length=161 +training=32 +spacing=16 +distance=38 +superframes=60 +seed=3
run +length=129 +training=32 +spacing=16 +distance=42 +superframes=60 +seed=4
run +length=198 +training=32 +spacing=20 +distance=150 +superframes=60 +seed=5

# Mode B from reset, on clk_b with its own framing registers
run +mode=B +length=128 +training=32 +spacing=16 +distance=34 +superframes=40 +seed=6
run +mode=B +length=161 +training=32 +spacing=16 +distance=38 +superframes=60 +seed=7

# Idle input cycles hold the packing register, so the wait is counted in words
run +length=128 +training=32 +spacing=16 +distance=34 +superframes=40 +seed=8 +gaps=20 +words
run +mode=B +length=161 +training=32 +spacing=16 +distance=38 +superframes=60 +seed=9 +gaps=30 +words

# Rate switches A to B to A and B to A to B, each followed by a new lock
run +length=128 +training=32 +spacing=16 +distance=53 +superframes=40 +seed=10 +switches=2
run +mode=B +length=161 +training=32 +spacing=16 +distance=38 +superframes=40 +seed=11 +switches=2

# Flushes by a lost lock and by a pattern change, in both modes
run +length=128 +training=32 +spacing=16 +distance=34 +superframes=40 +seed=12 +lose=1 +reframe=1
run +mode=B +length=129 +training=32 +spacing=16 +distance=42 +superframes=50 +seed=13 +gaps=10 +words +lose=1 +reframe=1

# clk_a of the faster grade, through both rate switches
run +length=128 +training=32 +spacing=16 +distance=34 +superframes=40 +seed=14 +period_a=855.615 +switches=2

echo "latency: $passes passed, $failures failed"
[ $passes -gt 0 ] && [ $failures -eq 0 ]
