#!/usr/bin/env bash
# ============================================================================
# lane_prefix.sh : equivalence of the prefix increment with the frozen ripple
# ============================================================================
#
# lane_binary_round at RTL freeze added the round increment by a ripple
# carry; the current module forms the carries with lane_ones_prefix, and
# the two are proven equal (prove.sh). The script then breaks
# the current module (the field after a carry out of the mantissa gains 1
# instead of 2) and must see the proof fail, so that a proof that cannot
# fail is never read as a pass.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/equiv}
mkdir -p "$out"

source tests/equiv/prove.sh
gold=tests/cases/equiv/lane_binary_round_freeze.v

if ! command -v yosys > /dev/null; then
    echo "FAIL lane_prefix: yosys is missing"
    exit 1
fi

if ! prove "$out" proof lane_binary_round $gold "rtl/lane/lane_binary_round.v rtl/lane/lane_ones_prefix.v"; then
    echo "FAIL lane_prefix: the prefix increment differs from the frozen ripple (see $out/proof.log)"
    exit 1
fi

sed "s/field_skip    = rounded_base + 12'd2/field_skip    = rounded_base + 12'd1/" \
    rtl/lane/lane_binary_round.v > "$out/lane_binary_round_bad.v"
if cmp -s rtl/lane/lane_binary_round.v "$out/lane_binary_round_bad.v"; then
    echo "FAIL lane_prefix: the broken copy could not be made"
    exit 1
fi
if prove "$out" broken lane_binary_round $gold "$out/lane_binary_round_bad.v rtl/lane/lane_ones_prefix.v"; then
    echo "FAIL lane_prefix: a broken increment was proven equal"
    exit 1
fi
cells=$(grep -oE "Of those cells [0-9]+ are proven and 0 are unproven" "$out/proof.log" | tail -n 1)
echo "PASS lane_prefix: equivalent to the frozen ripple ($cells); a broken copy fails"
