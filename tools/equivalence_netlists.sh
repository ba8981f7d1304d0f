#!/usr/bin/env bash
# Equivalence check of two netlists

set -euo pipefail

if [[ $# -ne 4 ]]; then
    echo "usage: equivalence_netlists.sh TOP WORK_FOLDER GOLDEN_NETLIST CANDIDATE_NETLIST"
    exit 2
fi
top=$1
work=$2
golden=$3
candidate=$4
threads=${CHECK_THREADS:-4}
budget_s=${EQUIVALENCE_BUDGET_S:-1200}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for input in "$golden" "$candidate" "$lib_dir"; do
    if [[ ! -e $input ]]; then
        echo "equivalence: $input is missing"
        exit 2
    fi
done

# Use the slow-corner libraries of synthesis, the SRAM last
libraries=()
for vt in LVT SLVT; do
    libraries+=(
        "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
        "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" "$lib_dir/fakeregfile_64x64.lib")

# Copy both netlists one folder below the real working folder, because the checker refuses
# a path through a link and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
if cmp -s "$work/in/golden.v" "$work/in/candidate.v"; then
    echo "equivalence: the two netlists are identical, byte for byte"
fi

# Write the job: registers paired one to one, every clock listed, scan inputs left free
{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "registers: paired"
    echo "clock: ['clk_a', 'clk_b', 'clk_fec', 'pclk', 'scan_clk']"
    echo "control_rule: off"
    echo "threads: $threads"
    echo "budget_wall_s: $budget_s"
    echo "report_json: 'report.json'"
    echo "log_file: 'check.log'"
} > "$work/job.yaml"

# Prove, taking only exit 0 as a proof
echo "equivalence: proving $candidate against $golden, $threads threads, at most $budget_s s"
start=$(date +%s)
set +e
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict|mismatch|differ' "$work/run.log" | tail -n 5 | sed 's/^.*\[eqcheck\] /  /' || true
case $status in
    0)
        echo "equivalence: PASS, proved equal in $seconds s"
        ;;
    1)
        echo "equivalence: FAIL, the netlists differ ($seconds s, see $work/check.log)"
        exit 1
        ;;
    *)
        echo "equivalence: FAIL, no proof (exit $status after $seconds s, see $work/check.log)"
        exit 2
        ;;
esac
