#!/usr/bin/env bash
# ============================================================================
# top_reserve.sh : equivalence of the tag reservation with the frozen adder
# ============================================================================
#
# top_distributor at RTL freeze added the beat's value count to
# reserve_tag after the column inputs; the current module selects one of
# four sums formed from flops, and the two are proven equal (prove.sh).
# The script then breaks the current module (a three-value beat reserves
# two tags) and must see the proof fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/equiv}
mkdir -p "$out"

source tests/equiv/prove.sh
gold="tests/cases/equiv/top_distributor_freeze.v rtl/common/clock_gate.v"

if ! command -v yosys > /dev/null; then
    echo "FAIL top_reserve: yosys is missing"
    exit 1
fi

if ! prove "$out" reserve_proof top_distributor "$gold" rtl/top/top_distributor.v; then
    echo "FAIL top_reserve: the tag reservation differs from the frozen adder (see $out/reserve_proof.log)"
    exit 1
fi

sed "s/reserve_plus3 = reserve_tag + 8'd3/reserve_plus3 = reserve_tag + 8'd2/" \
    rtl/top/top_distributor.v > "$out/top_distributor_bad.v"
if cmp -s rtl/top/top_distributor.v "$out/top_distributor_bad.v"; then
    echo "FAIL top_reserve: the broken copy could not be made"
    exit 1
fi
if prove "$out" reserve_broken top_distributor "$gold" "$out/top_distributor_bad.v"; then
    echo "FAIL top_reserve: a broken reservation was proven equal"
    exit 1
fi
cells=$(grep -oE "Of those cells [0-9]+ are proven and 0 are unproven" "$out/reserve_proof.log" | tail -n 1)
echo "PASS top_reserve: equivalent to the frozen adder ($cells); a broken copy fails"
