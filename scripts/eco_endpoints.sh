#!/usr/bin/env bash
# Endpoint comparison of two synthesized netlists by proof: OLD NEW WORK_FOLDER

set -euo pipefail

if [[ $# -ne 3 ]]; then
    echo "usage: eco_endpoints.sh OLD_NETLIST NEW_NETLIST WORK_FOLDER"
    exit 2
fi
old=$1
new=$2
work=$3
here=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lefs=("$platform"/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef "$platform/lef/fakeregfile_64x64.lef")
mkdir -p "$work/lib"

# Cut both netlists at their registers, each with the other's ports
python3 "$here/scripts/eco_cut.py" "$new" --lef "${lefs[@]}" --module gate --output "$work/gate.v" \
    --points "$work/gate_points.tsv" --ports "$work/gate_ports.txt"
python3 "$here/scripts/eco_cut.py" "$old" --lef "${lefs[@]}" --module gold --output "$work/gold.v" \
    --points "$work/gold_points.tsv" --ports "$work/gold_ports.txt" --other-ports "$work/gate_ports.txt"
python3 "$here/scripts/eco_cut.py" "$new" --lef "${lefs[@]}" --module gate --output "$work/gate.v" \
    --points "$work/gate_points.tsv" --other-ports "$work/gold_ports.txt"

# Read the cells' logic from the slow corner's Liberty, as synthesis did
{
    for file in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_SS_*.lib.gz \
        "$platform"/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz; do
        zcat "$file" > "$work/lib/$(basename "$file" .gz)"
        echo "read_liberty -ignore_miss_func $work/lib/$(basename "$file" .gz)"
    done
    echo "read_verilog $work/gold.v"
    echo "read_verilog $work/gate.v"
    echo "hierarchy -check"
    echo "flatten gold gate"
    echo "opt_clean"
    echo "equiv_make gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple -undef"
    echo "equiv_status"
} > "$work/equiv.ys"

# Prove each endpoint, and list those that are not proved equal
echo "eco_endpoints: proving each endpoint of $new against $old"
TMPDIR=/tmp yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null
grep -q "EQUIV_STATUS" "$work/equiv.log" || { echo "eco_endpoints: the proof gave no status"; exit 1; }
grep "Unproven \$equiv" "$work/equiv.log" | awk '{print $4}' | sed 's/^\\//; s/_gold$//' > "$work/differing.txt" || true
echo "eco_endpoints: $(wc -l < "$work/differing.txt") endpoints differ or are not proved equal, listed in $work/differing.txt"
