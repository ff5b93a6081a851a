#!/bin/bash
# ============================================================================
# run.sh : build and run the lane text unit tests
# ============================================================================

# Usage: tests/unit/lane_text/run.sh [OUTPUT_DIRECTORY] [SEED], from the project root.
set -u
output=${1:-build/unit/lane_text}
seed=${2:-1}
here=tests/unit/lane_text
mkdir -p "$output"

tclsh $here/vectors.tcl "$output" "$seed" || exit 1

status=0
for unit in scanner emitter; do
    case $unit in
        scanner) sources="rtl/lane/lane_scanner.v rtl/lane/lane_scan_text.v rtl/lane/lane_scan_digits.v rtl/lane/lane_scan_convert.v rtl/common/clock_gate.v" ;;
        emitter) sources="rtl/lane/lane_emitter.v rtl/lane/lane_emit_dabble.v rtl/common/clock_gate.v" ;;
    esac
    verilator --cc --exe --build -j 4 -Wall -Wno-fatal --top-module lane_$unit \
        -Mdir "$output/obj_$unit" -o "${unit}_tb" $sources $here/${unit}_tb.cpp \
        > "$output/build_$unit.log" 2>&1
    if [ $? -ne 0 ]; then
        echo "$unit: build failed, see $output/build_$unit.log"
        echo "0 passed, 1 failed"
        status=1
        continue
    fi
    timeout 600 "$output/obj_$unit/${unit}_tb" "$output/$unit.vec" | tee "$output/$unit.log" | tail -5
    if [ "${PIPESTATUS[0]}" -ne 0 ]; then
        status=1
    fi
done
exit $status
