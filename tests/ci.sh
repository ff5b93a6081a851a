#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
levels="marshal_lane marshal_packer marshal_top"
passed=0
failed=0
failures=""

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $1"
    else
        failed=$((failed + 1))
        failures="$failures $1"
        echo "FAIL  $1"
    fi
}

# Sign-off groups that need only the sources, each level in the background
# Coverage runs apart, on two cores, to give it a verdict of its own
# without slowing the mutant runs.
for level in $levels; do
    signoff run signoff/$level.toml --only lock,design,bench,mutants \
        --out $out/signoff_$level > $out/signoff_$level.log 2>&1 &
    eval "pid_signoff_$level=$!"
    signoff run signoff/$level.toml --only coverage -j 2 \
        --out $out/coverage_$level > $out/coverage_$level.log 2>&1 &
    eval "pid_coverage_$level=$!"
done

# Equivalence proofs of mutants, in the background on one core
make prove-mutants-short BUILD=$out > $out/prove_mutants.log 2>&1 &
pid_prove=$!

# Reference model
tclsh tests/model/run.tcl > $out/model.log 2>&1
record model $?
tail -n 1 $out/model.log

# Prefix increment of the lane against the frozen ripple increment
tests/equiv/lane_prefix.sh $out/equiv > $out/equiv.log 2>&1
record equiv_lane_prefix $?
tail -n 1 $out/equiv.log

# Tag reservation of the distributor against the frozen adder
tests/equiv/top_reserve.sh $out/equiv > $out/equiv_reserve.log 2>&1
record equiv_top_reserve $?
tail -n 1 $out/equiv_reserve.log

# Revision A1 patches apply to the sources and keep their budgets
make a1-gates BUILD=$out > $out/a1_gates.log 2>&1
record a1_gates $?
tail -n 5 $out/a1_gates.log

# Lane through global placement, with the flow's own checks
make ci-place THREADS_OVERRIDE=4 > $out/place.log 2>&1
record place $?
tail -n 3 $out/place.log

# Floorplan and scan targets on the placed lane
LEVEL=marshal_lane ODB=$out/marshal_lane/3_1_gplace.odb \
    openroad -no_init -no_splash -exit -threads 4 flow/checks/floorplan_check.tcl \
    > $out/floorplan_check.log 2>&1
record floorplan_check $?
grep -E "PASS|FAIL" $out/floorplan_check.log | tail -n 20

# The floorplan check must fail on broken databases
LEVEL=marshal_lane ODB=$out/marshal_lane/3_1_gplace.odb \
    tclsh tests/flow/floorplan_check_test.tcl > $out/floorplan_check_test.log 2>&1
record floorplan_check_test $?
tail -n 1 $out/floorplan_check_test.log

# Sign-off results of the source groups
for level in $levels; do
    for group in signoff coverage; do
        eval "wait \$pid_${group}_$level"
        status=$?
        grep -E "^(PASS|FAIL|OPEN|ERROR|SIGNOFF)|^ +(fail|error) " $out/${group}_$level.log
        # A miss on the pending list leaves the verdict open, not failed.
        if ! grep -qE "^SIGNOFF (PARTIAL|OPEN)" $out/${group}_$level.log; then
            status=1
        fi
        record "${group}_$level" $status
    done
done

# Equivalence proofs of mutants
wait $pid_prove
record prove_mutants $?
tail -n 1 $out/prove_mutants.log

# Constraints and taps before routing, at every level
make synth-marshal_packer synth-marshal_top BUILD=$out > $out/synth.log 2>&1
record synth $?
for level in $levels; do
    if [ $level = marshal_lane ]; then
        start=$out/marshal_lane/3_1_gplace.odb
    else
        start=$out/$level/1_synth.v
    fi
    signoff run signoff/$level.toml --early $start > $out/early_$level.log 2>&1
    status=$?
    grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" $out/early_$level.log
    if ! grep -q "^SIGNOFF PARTIAL" $out/early_$level.log; then
        status=1
    fi
    record "early_$level" $status
done

echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
