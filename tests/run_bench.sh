#!/usr/bin/env bash
# Testbench runner
#
# Usage: tests/run_bench.sh [--four-state] [--hunt-offsets N] [--period-ns NS] [--rtl DIR] [--no-hunt | --hunt-only] [RUN ...]
#
# A RUN is a test name (workload) or a plusargs entry ("+test=workload +seed=2"). Without
# one, every entry of bench.plusargs in design.json runs. --four-state runs the top-level
# bench through the hook tools/bench_sim.sh instead of Verilator. --hunt-offsets builds the
# top-level bench with another HUNT_OFFSETS than the design's 32. --period-ns clocks clk_a
# of the top-level runs at another period than design.json's (0.855615 for the faster grade).
# --rtl takes the design's files from a copy of rtl/ in DIR (a failing case) and builds in
# DIR/bench.

set -uo pipefail
cd "$(dirname "$0")/.."

four_state=0
top_runs=1
hunt_runs=1
top_offsets=32
period_ns=
rtl_copy=
requested=()
while [[ $# -gt 0 ]]; do
    case "$1" in
        --four-state) four_state=1 ;;
        --no-hunt) hunt_runs=0 ;;
        --hunt-only) top_runs=0 ;;
        --hunt-offsets) top_offsets=${2:-}; shift ;;
        --period-ns) period_ns=${2:-}; shift ;;
        --rtl) rtl_copy=${2:-}; shift ;;
        -h|--help) sed -n '3,12p' "$0" | sed 's/^# \{0,1\}//'; exit 0 ;;
        +*) requested+=("$1") ;;
        *) requested+=("+test=$1") ;;
    esac
    shift
done
case "$top_offsets" in
    8|16|32) ;;
    *) echo "--hunt-offsets takes 8, 16 or 32"; exit 1 ;;
esac
# The bench takes the first +period_ns, so a run that names its own would hide --period-ns
for plusargs in "${requested[@]}"; do
    if [[ $plusargs == *period_ns* ]]; then
        echo "give the clk_a period with --period-ns, not in the run ($plusargs)"
        exit 1
    fi
done
if [[ -n $period_ns && ! $period_ns =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "--period-ns takes a period in ns, such as 0.855615"
    exit 1
fi

build=build/bench
if [[ -n $rtl_copy ]]; then
    if [[ ! -d $rtl_copy/rtl ]]; then
        echo "--rtl takes a folder that holds a copy of rtl/, and $rtl_copy/rtl is missing"
        exit 1
    fi
    if [[ $top_offsets -ne 32 ]]; then
        echo "--rtl and --hunt-offsets cannot be given together"
        exit 1
    fi
    build=$rtl_copy/bench
fi
mkdir -p "$build"
failures=0
passes=0

field() {
    python3 -c 'import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$@"
}

# Report one finished run from its log and exit status
judge() {
    local name=$1 log=$2 status=$3 seconds=$4 pass_line=$5
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [[ $status -eq 0 && "$last" == "$pass_line" ]] &&
        ! grep -qE 'BENCH FAIL|HUNT FAIL|%Error|^ERROR|[Aa]ssertion failed' "$log"; then
        printf '  %-28s pass  %6.1f s\n' "$name" "$seconds"
        passes=$((passes + 1))
    else
        printf '  %-28s FAIL  %6.1f s  (exit %s, see %s)\n' "$name" "$seconds" "$status" "$log"
        grep -E '^ERROR|BENCH FAIL|HUNT FAIL|%Error' "$log" | head -n 5 | sed 's/^/      /'
        failures=$((failures + 1))
    fi
}

# Time one command, with its output in a log
timed() {
    local log=$1
    shift
    local start end
    start=$(date +%s.%N)
    timeout 600 "$@" > "$log" 2>&1
    last_status=$?
    end=$(date +%s.%N)
    last_seconds=$(echo "$end - $start" | bc)
}

# Collect the sources of the top-level bench. The bench may not override a parameter of
# the design, so another HUNT_OFFSETS takes a copy of the top with that default.
top_file=rtl/$(field top).sv
if [[ $top_offsets -ne 32 ]]; then
    build=build/bench_offsets_$top_offsets
    mkdir -p "$build"
    sed "s/^\(  parameter int HUNT_OFFSETS = \)32\$/\1$top_offsets/" "$top_file" > "$build/top.sv"
    if cmp -s "$top_file" "$build/top.sv"; then
        echo "no HUNT_OFFSETS = 32 default found in $top_file"
        exit 1
    fi
    echo "Top-level bench with HUNT_OFFSETS = $top_offsets, from $build/top.sv"
fi
sources=$build/files.f
{
    echo tb/kit_cells.sv
    ls rtl/models/*.sv
    if [[ $top_offsets -ne 32 ]]; then
        field files | sed "s|^$top_file\$|$build/top.sv|"
    elif [[ -n $rtl_copy ]]; then
        field files | sed "s|^rtl/|$rtl_copy/rtl/|"
    else
        field files
    fi
    field bench files
} > "$sources"
bench_top=$(field bench top)
if [[ -z $period_ns ]]; then
    period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
fi
if [[ ${#requested[@]} -eq 0 ]]; then
    mapfile -t requested < <(field bench plusargs)
fi

verilate() {
    local folder=$1
    shift
    mkdir -p "$folder"
    verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
        -Wno-fatal -Wno-lint -Wno-style --Mdir "$folder" "$@" > "$folder/build.log" 2>&1
}

if [[ $top_runs -eq 1 ]]; then
    if [[ $four_state -eq 1 ]]; then
        simulator=tools/bench_sim.sh
        if [[ ! -x $simulator ]]; then
            echo "four-state runs need $simulator, which is missing"
            exit 1
        fi
        echo "Top-level bench $bench_top, four-state, ${#requested[@]} runs at clk_a $period_ns ns"
    else
        echo "Building $bench_top with Verilator"
        if ! verilate "$build/verilator" --top-module "$bench_top" -f "$sources" -o bench; then
            echo "  build failed, see $build/verilator/build.log"
            grep '%Error' "$build/verilator/build.log" | head -n 5
            exit 1
        fi
        echo "Top-level bench $bench_top, ${#requested[@]} runs at clk_a $period_ns ns"
    fi
    total=0
    for plusargs in "${requested[@]}"; do
        name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
        log=$build/run.${name//[^A-Za-z0-9_.=,-]/_}.log
        read -ra words <<< "$plusargs"
        if [[ $four_state -eq 1 ]]; then
            timed "$log" "$simulator" "$sources" "$bench_top" "${words[@]}" "+period_ns=$period_ns"
        else
            timed "$log" "$build/verilator/bench" "${words[@]}" "+period_ns=$period_ns"
        fi
        judge "$name" "$log" "$last_status" "$last_seconds" "BENCH PASS"
        grep '^FIGURE' "$log" | sed 's/^/      /'
        total=$(echo "$total + $last_seconds" | bc)
    done
    printf '  %-28s       %6.1f s\n' "all runs" "$total"
fi

# Hunt at every correlator count, with the first training mid-superframe and just before the
# first wrap of the hunt counter
if [[ $hunt_runs -eq 1 ]]; then
    hunt_sources=$build/hunt_files.f
    {
        echo tb/kit_cells.sv
        ls rtl/models/*.sv
        if [[ -n $rtl_copy ]]; then
            field files | sed "s|^rtl/|$rtl_copy/rtl/|"
        else
            field files
        fi
        echo tb/dfr_model_pkg.sv
        echo tests/hunt/dfr_hunt_tb.sv
    } > "$hunt_sources"
    for offsets in 8 16 32; do
        echo "Building the hunt bench at HUNT_OFFSETS = $offsets"
        folder=$build/hunt_$offsets
        if ! verilate "$folder" --top-module dfr_hunt_tb -GHUNT_OFFSETS=$offsets -f "$hunt_sources" -o hunt; then
            echo "  build failed, see $folder/build.log"
            failures=$((failures + 1))
            continue
        fi
        case $offsets in
            8) lengths="8008 7400" ;;
            16) lengths="8050 8008" ;;
            32) lengths="8050" ;;
        esac
        for length in $lengths; do
            for place in mid wrap; do
                log=$build/hunt.offsets=$offsets,length=$length,$place.log
                if [[ $place == wrap ]]; then
                    timed "$log" "$folder/hunt" "+length=$length" +before_wrap
                else
                    timed "$log" "$folder/hunt" "+length=$length"
                fi
                judge "hunt offsets=$offsets N=$length $place" "$log" "$last_status" "$last_seconds" "HUNT PASS"
            done
        done
    done
fi

echo "$passes passed, $failures failed"
[[ $failures -eq 0 ]]
