#!/usr/bin/env bash
# ============================================================================
# run.sh : bridge cases of the top at four clock pairs
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."
out=build/unit/top
mkdir -p $out
if ! iverilog -g2012 -s bridge_tb -o $out/bridge_tb.vvp tests/unit/top/bridge_tb.sv \
        rtl/common/*.v rtl/lane/*.v rtl/packer/*.v rtl/top/*.v tb/macros/*.v > $out/build.log 2>&1; then
    cat $out/build.log
    echo "0 passed, 1 failed"
    exit 1
fi

# Core and hclk periods in ps
pairs="943:2000 943:20000 2000:2000 2000:20000"
passed=0
failed=0
for case in c2 c3 c4; do
    for pair in $pairs; do
        core=${pair%%:*}
        fabric=${pair##*:}
        log=$out/${case}_${core}_${fabric}.log
        timeout 1200 vvp -n $out/bridge_tb.vvp +case=$case +tc_ps=$core +th_ps=$fabric > $log 2>&1
        result=$(grep -h '^TEST ' $log | tail -n 1)
        if echo "$result" | grep -q "TEST PASS"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "FAIL $case core $core ps hclk $fabric ps: ${result:-no result}"
        fi
    done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
