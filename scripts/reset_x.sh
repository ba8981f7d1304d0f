#!/usr/bin/env bash
# Four-state reset check of a netlist

set -euo pipefail

if [[ $# -ne 2 || -z ${SIMULATE:-} ]]; then
    echo "usage: SIMULATE='simulator command' reset_x.sh NETLIST WORK_FOLDER"
    exit 2
fi
netlist=$1
work=$2
here=$(cd "$(dirname "$0")/.." && pwd)
# BENCH_DIR names the bench and model of a patched release
bench=$(realpath "${BENCH_DIR:-$here/tb}")

# Collect the cell models, the SRAM model and the netlist
"$here/scripts/netlist_files.sh" "$netlist" "$work"

# Add the reset bench
{
    cat "$work/netlist.f"
    echo "$bench/dfr_model_pkg.sv"
    echo "$here/tests/netlist/reset_x_tb.sv"
} > "$work/files.f"

# Leave scan_out unchecked once scan flops are in, since the chains end on data registers
plusargs=()
if grep -q '^ *SDFH' "$netlist"; then
    plusargs+=(+scan_chains)
    echo "reset_x: scan flops in $netlist, so scan_out is left unchecked"
fi

# Simulate from an unknown start state
# SIMULATE takes a file list and the top, and runs the netlist in four states without cell delays.
log=$work/simulation.log
echo "reset_x: simulating, log in $log"
start=$(date +%s)
set +e
(cd "$here" && $SIMULATE -f "$work/files.f" --top reset_x_tb "${plusargs[@]}") 2>&1 \
    | tee "$log" | grep --line-buffered -E '^(reset_x|RESET X|ERROR)' | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
set -e
echo "reset_x: simulation took $(( $(date +%s) - start )) s and exited with $status"

# Judge the run
verdict=$(grep -E '^RESET X (PASS|FAIL)' "$log" | tail -n 1 || true)
if [[ $status -ne 0 || $verdict != "RESET X PASS" ]]; then
    echo "reset_x: FAIL (${verdict:-no verdict})"
    exit 1
fi
echo "reset_x: PASS"
