#!/usr/bin/env bash
# ============================================================================
# run.sh : rate of a lane on its own and the packer's hold in the workload
# ============================================================================

# Builds both benches with Verilator under build/unit/rate and prints their
# figures: a lane's cycles a value on random binary64 and binary32 with
# res_hold low, for two seeds, and the share of the top bench's workload
# window in which each lane's res_hold is high. A bench that does not build,
# does not end in BENCH PASS or leaves out a figure fails the run.
set -u
cd "$(dirname "$0")/../../.."
out=build/unit/rate
mkdir -p $out
flags="--binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2"
failed=0

lane_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/marshal_lane.json'))['files']))")
top_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/marshal_top.json'))['files']))")

build() {
    local name=$1
    shift
    if ! verilator $flags --Mdir $out/$name -o $name "$@" > $out/$name.build.log 2>&1; then
        tail -n 20 $out/$name.build.log
        echo "FAIL $name does not build"
        return 1
    fi
}

# bench, log, figures that must be there
run() {
    local bench=$1 log=$2
    shift 2
    timeout 1200 $out/$bench/$bench "${@:3}" > $log 2>&1
    if ! grep -q "^BENCH PASS" $log; then
        echo "FAIL $log: $(grep -m1 -E '^(ERROR|BENCH)' $log || echo no result)"
        return 1
    fi
    for figure in $1 $2; do
        grep -h "^FIGURE $figure" $log || { echo "FAIL $log has no FIGURE $figure"; return 1; }
    done
}

if build lane_rate --top-module lane_rate_tb -Irtl/lane $lane_files tb/macros/fakeram_256x128.v \
        tests/unit/rate/lane_rate_tb.sv; then
    for seed in 1 2; do
        echo "lane, seed $seed"
        run lane_rate $out/lane_seed$seed.log f64_cycles_per_value f32_cycles_per_value +seed=$seed || failed=1
    done
else
    failed=1
fi

if build top_hold --top-module marshal_tb -Irtl/lane $top_files tb/macros/*.v tb/marshal_tb.sv \
        tests/unit/rate/hold_probe.sv; then
    echo "top, workload"
    run top_hold $out/top_workload.log values_per_kcycle lane0_hold_percent +test=workload || failed=1
    grep -h "^FIGURE lane[123]_hold_percent" $out/top_workload.log
else
    failed=1
fi

[ $failed -eq 0 ] && echo "rate figures: pass" || echo "rate figures: fail"
[ $failed -eq 0 ]
