#!/usr/bin/env bash
# Rate switch simulation of a netlist

set -euo pipefail

if [[ $# -ne 2 || -z ${SIMULATE:-} ]]; then
    echo "usage: SIMULATE='simulator command' [DESIGN_FILE=design_fast.json | PERIOD_NS=0.855615] rate_switch.sh NETLIST WORK_FOLDER"
    exit 2
fi
netlist=$1
work=$2
here=$(cd "$(dirname "$0")/.." && pwd)

# Take the clk_a period of a grade from its design file, or as given
design=${DESIGN_FILE:-design.json}
if [[ -n ${PERIOD_NS:-} ]]; then
    period_ns=$PERIOD_NS
else
    period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$here/$design")
fi
echo "rate_switch: clk_a at $period_ns ns, no clk_rx phase below $(python3 -c "print(round($period_ns * 500.0, 3))") ps"

# BENCH_DIR names the bench and model of a patched release
bench=$(realpath "${BENCH_DIR:-$here/tb}")

# Collect the cell models, the SRAM model and the netlist
"$here/scripts/netlist_files.sh" "$netlist" "$work"

# Add the bench, the clk_rx phase monitor and the switch timeline
{
    cat "$work/netlist.f"
    echo "$bench/dfr_model_pkg.sv"
    echo "$bench/dfr_fec_divider.sv"
    echo "$bench/dharwad_dfr_tb.sv"
    echo "$here/tests/netlist/clock_phase_monitor.sv"
    echo "$here/tests/netlist/clock_phase_bind.sv"
    echo "$here/tests/netlist/switch_timeline.sv"
    echo "$here/tests/netlist/switch_timeline_bind.sv"
} > "$work/files.f"

# Run the bench's rate_switch test from an unknown start state
# SIMULATE takes a file list and the top, and runs the netlist in four states without cell delays.
log=$work/simulation.log
echo "rate_switch: simulating +test=rate_switch, log in $log"
start=$(date +%s)
set +e
(cd "$here" && $SIMULATE -f "$work/files.f" --top dharwad_dfr_tb +test=rate_switch "+period_ns=$period_ns") 2>&1 \
    | tee "$log" | grep --line-buffered -E '^(INFO|BENCH|ERROR|clock_phase_monitor:|switch_timeline:)' | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
set -e
echo "rate_switch: simulation took $(( $(date +%s) - start )) s and exited with $status"

# Judge the bench and the monitor
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
shortest=$(sed -n 's/^clock_phase_monitor: shortest high \([0-9.]*\) ps, shortest low \([0-9.]*\) ps.*/\1 \2/p' "$log")
failed=0
if [[ $status -ne 0 ]]; then
    echo "rate_switch: the simulator exited with $status"
    failed=1
fi
if [[ $verdict != "BENCH PASS" ]] || grep -q '^ERROR' "$log"; then
    echo "rate_switch: the bench did not pass (${verdict:-no verdict})"
    failed=1
fi
if ! grep -q "^clock_phase_monitor: shortest high .*, limit $(python3 -c "print('%.3f' % ($period_ns * 500.0))") ps\$" "$log"; then
    echo "rate_switch: the clk_rx phase monitor did not take its limit from +period_ns=$period_ns"
    failed=1
fi
# The monitor takes its limit from +period_ns, so the bench must clock clk_a at that period too.
# A patched earlier bench (BENCH_DIR) prints no periods and clocks 941.176 ps from a constant.
bench_period=$(sed -n 's/^INFO clock periods in ps: clk_a \([0-9.]*\),.*/\1/p' "$log" | head -n 1)
if [[ -z $bench_period && -n ${BENCH_DIR:-} ]]; then
    bench_period=941.176
    echo "rate_switch: the bench in $bench prints no clock periods, so clk_a is its constant $bench_period ps"
fi
if [[ -z $bench_period ]]; then
    echo "rate_switch: the bench printed no clock periods, so its clk_a period is unknown"
    failed=1
elif ! python3 -c "import sys; sys.exit(abs($bench_period - $period_ns * 1000.0) > 0.001)"; then
    echo "rate_switch: the bench clocked clk_a at $bench_period ps, not at +period_ns=$period_ns"
    failed=1
fi
if ! grep -q '^clock_phase_monitor: PASS' "$log"; then
    echo "rate_switch: the clk_rx phase monitor did not pass"
    failed=1
fi
if ! grep -q '^switch_timeline: PASS' "$log"; then
    echo "rate_switch: the switch timeline is incomplete"
    failed=1
fi
if [[ $failed -ne 0 ]]; then
    echo "rate_switch: FAIL"
    exit 1
fi
read -r high low <<< "$shortest"
echo "rate_switch: PASS, shortest clk_rx phase $(python3 -c "print(min($high, $low))") ps"
