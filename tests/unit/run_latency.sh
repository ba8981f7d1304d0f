#!/bin/sh
# Build and run the input to SRAM latency bench on the whole block.
# Usage: tests/unit/run_latency.sh [--rtl folder] [build folder]
# --rtl takes the design files from a copy of rtl/ instead of rtl/.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
if [ "$1" = "--rtl" ]; then
  rtl=$(cd "$2" && pwd)
  shift 2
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
  "$out/latency/Vlatency_tb" "$@" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH ERROR\|BENCH FAIL\|%Error" "$log"; then
    echo "PASS latency_tb $* ($(grep '^latency_tb: [0-9]* symbols' "$log" | cut -d' ' -f2-))"
    passes=$((passes + 1))
  else
    echo "FAIL latency_tb $* (exit $status, see $log)"
    grep "BENCH ERROR\|BENCH FAIL\|%Error" "$log" | head -n 4 | sed 's/^/  /'
    failures=$((failures + 1))
  fi
  grep '^latency_tb: *[0-9]*+\? *edges' "$log" | sed 's/^latency_tb:/ /'
}

# The worst case needs 32 training symbols and two pilots in two words.
# At N = 128 the training keeps its lane, which must be one that reaches it.
run +length=128 +training=32 +spacing=16 +distance=34 +superframes=40 +seed=1
run +length=128 +training=32 +spacing=16 +distance=53 +superframes=40 +seed=2

# Other lengths move the training across the lanes
run +length=161 +training=32 +spacing=16 +distance=38 +superframes=60 +seed=3
run +length=129 +training=32 +spacing=16 +distance=42 +superframes=60 +seed=4
run +length=198 +training=32 +spacing=20 +distance=150 +superframes=60 +seed=5

echo "latency: $passes passed, $failures failed"
[ $passes -gt 0 ] && [ $failures -eq 0 ]
