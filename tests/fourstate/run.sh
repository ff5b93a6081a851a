#!/bin/bash
# ============================================================================
# run.sh : four-state simulation of marshal_top in Icarus
# ============================================================================

# RTL_DIR and OUT_DIR may be set to run the check on another copy of the RTL.
set -o pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${RTL_DIR:-rtl}
out_dir=${OUT_DIR:-build/checks/fourstate}
mkdir -p "$out_dir"

shopt -s nullglob
sources=("$rtl_dir"/*/*.v)
if [ ${#sources[@]} -eq 0 ]; then
    echo "FOURSTATE FAIL: no RTL found under $rtl_dir"
    exit 1
fi
sources+=(tb/macros/*.v)

# Build
if ! iverilog -g2012 -s fourstate_tb -o "$out_dir/fourstate.vvp" \
        "${sources[@]}" tests/fourstate/fourstate_tb.v > "$out_dir/build.log" 2>&1; then
    cat "$out_dir/build.log"
    echo "FOURSTATE FAIL: the build failed"
    exit 1
fi

# Run
timeout 600 vvp -n "$out_dir/fourstate.vvp" > "$out_dir/run.log" 2>&1
status=$?
cat "$out_dir/run.log"
if [ $status -ne 0 ]; then
    echo "FOURSTATE FAIL: the simulation stopped with status $status"
    exit 1
fi
if grep -q '^FOURSTATE FAIL' "$out_dir/run.log" || ! grep -q '^FOURSTATE PASS' "$out_dir/run.log"; then
    exit 1
fi
