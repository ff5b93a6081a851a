#!/bin/bash
# ============================================================================
# scan_shift.sh : scan shift simulation of one level's stitched netlist
# ============================================================================

# Run as: LEVEL=marshal_lane flow/checks/scan_shift.sh
# ODB defaults to the level's placed database. The top needs the traces of
# its partitions under the same OUT_ROOT.
set -o pipefail
cd "$(dirname "$0")/../.."

level=${LEVEL:?LEVEL is not set}
odb=${ODB:-build/$level/3_3_place.odb}
out_root=${OUT_ROOT:-build/checks/scan}
out_dir=$out_root/$level
models=$out_dir/models
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

rm -rf "$out_dir"
mkdir -p "$out_dir" "$models"

# Cell models
# The kit ships RVT models only. The LVT and SLVT cells behave alike, so
# their models are the RVT ones renamed, without a second copy of the UDPs.
kit_files=("$kit_models"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF,SEQ}_RVT_TT_*.v)
for file in "${kit_files[@]}"; do
    [ -r "$file" ] || fail "no cell models at $file"
done
cat "${kit_files[@]}" > "$models/cells_R.v"
for flavour in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        "$models/cells_R.v" > "$models/cells_$flavour.v"
done

# Netlist, chain trace and testbench
LEVEL=$level ODB=$odb OUT_DIR=$out_dir timeout 1800 \
    openroad -no_init -no_splash -exit -threads 4 flow/checks/scan_shift.tcl \
    > "$out_dir/trace.log" 2>&1
status=$?
grep -E '^(TRACE|FAIL|SCAN|Error)' "$out_dir/trace.log"
[ $status -eq 0 ] || fail "the trace of $level stopped with status $status"
[ -r "$out_dir/scan_tb.v" ] || fail "no testbench was written"

# Partition netlists
netlists=("$out_dir/netlist.v")
while read -r partition; do
    [ -r "$out_root/$partition/netlist.v" ] || fail "no netlist of partition $partition"
    netlists+=("$out_root/$partition/netlist.v")
done < "$out_dir/partitions.txt"

# Simulation
iverilog -g2012 -s scan_tb -o "$out_dir/scan.vvp" "$models"/cells_{R,L,SL}.v tb/macros/*.v \
    "${netlists[@]}" "$out_dir/scan_tb.v" > "$out_dir/build.log" 2>&1 \
    || { grep -v sorry "$out_dir/build.log" | head -20; fail "the build failed"; }
timeout 7200 vvp -n "$out_dir/scan.vvp" > "$out_dir/run.log" 2>&1
status=$?
cat "$out_dir/run.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
grep -q '^SCAN FAIL' "$out_dir/run.log" && exit 1
grep -q '^SCAN PASS' "$out_dir/run.log" || fail "the simulation gave no verdict"
