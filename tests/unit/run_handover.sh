#!/bin/sh
# Configuration hand-over from pclk across a rate switch and presetn.
# Usage: tests/unit/run_handover.sh RTL_FOLDER OUT_FOLDER [--fails]
# Without --fails, a write followed by presetn one pclk cycle after its toggle must reach clk_rx and clk_fec
# with no load within 150 ps of the fields' reload, for one rate switch and for one reversed at any point.
# With --fails, three changes of rate_sel inside one load must be seen to bring a load onto the reload.
# With --reset-skew, presetn reaches the toggle before a pclk edge and one field gate after it, and the clk_rx
# copy must equal the fields while presetn is held.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:?usage: run_handover.sh RTL_FOLDER OUT_FOLDER [--fails]}
out=${2:?usage: run_handover.sh RTL_FOLDER OUT_FOLDER [--fails]}
mode=${3:-}
mkdir -p "$out"

# Build the register block with the clock switch and synchronizers
echo "building handover_tb on $rtl"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module handover_tb -Mdir "$out/obj" \
  "$root/tests/unit/handover_tb.sv" "$rtl/dfr_apb_regs.sv" "$rtl/dfr_sync.sv" "$rtl/dfr_reset_sync.sv" \
  "$rtl/dfr_clock_gate.sv" "$rtl/dfr_clock_mux.sv" "$rtl/dfr_clock_switch.sv" "$rtl/dfr_event_counter.sv" \
  "$root/tb/kit_cells.sv" > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

# Read the collisions of one scenario from its RESULT lines
collisions() {
  log=$1
  rx=$(sed -n 's/^RESULT toggle to clk_rx load .*collisions \([0-9][0-9]*\)$/\1/p' "$log")
  fec=$(sed -n 's/^RESULT toggle to clk_fec load .*collisions \([0-9][0-9]*\)$/\1/p' "$log")
  trials=$(sed -n 's/^RESULT [a-z]* trials \([0-9][0-9]*\)$/\1/p' "$log")
  if [ -z "$rx" ] || [ -z "$fec" ] || [ -z "$trials" ] || [ "$trials" -lt 100 ]; then
    echo "FAIL $log: no complete RESULT lines" >&2
    echo "missing"
    return
  fi
  echo $((rx + fec))
}

if [ "$mode" = "--reset-skew" ]; then
  log="$out/skew.log"
  "$out/obj/Vhandover_tb" +scenario=skew > "$log" 2>&1 || true
  line=$(grep 'during presetn: shadow A pattern' "$log" || true)
  echo "  ${line:-no line for the copy during presetn}"
  shadow=$(echo "$line" | sed -n 's/.*shadow A pattern \([0-9a-f]*\), source A pattern.*/\1/p')
  source=$(echo "$line" | sed -n 's/.*source A pattern \([0-9a-f]*\)$/\1/p')
  if [ -z "$shadow" ] || [ -z "$source" ]; then
    echo "FAIL handover reset skew: the run gave no copy to compare (see $log)"
    exit 1
  fi
  if [ "$shadow" = "$source" ]; then
    echo "PASS handover reset skew: the clk_rx copy equals the fields under presetn"
    exit 0
  fi
  echo "FAIL handover reset skew: the clk_rx copy holds $shadow under presetn against $source in the fields"
  exit 1
fi

if [ "$mode" = "--fails" ]; then
  log="$out/triple.log"
  "$out/obj/Vhandover_tb" +scenario=triple +step=3 > "$log" 2>&1 || true
  grep '^RESULT' "$log" | sed 's/^/  /'
  count=$(collisions "$log")
  if [ "$count" != "missing" ] && [ "$count" -gt 0 ]; then
    echo "handover-fails: three changes of rate_sel brought $count loads onto the reload, as they must"
    exit 0
  fi
  echo "handover-fails: three changes of rate_sel gave no collision ($count)"
  exit 1
fi

failed=0
for scenario in single double; do
  log="$out/$scenario.log"
  "$out/obj/Vhandover_tb" +scenario=$scenario +step=3 > "$log" 2>&1 || true
  grep '^RESULT' "$log" | sed 's/^/  /'
  count=$(collisions "$log")
  if [ "$count" = "0" ]; then
    echo "PASS handover $scenario"
  else
    echo "FAIL handover $scenario: $count loads within 150 ps of a reload (see $log)"
    failed=1
  fi
done
exit $failed
