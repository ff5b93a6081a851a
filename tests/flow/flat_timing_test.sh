#!/usr/bin/env bash
# ============================================================================
# flat_timing_test.sh : flat timing check against broken view copies
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

view_root=${VIEW_ROOT:-build}
view_stage=${VIEW_STAGE:-6_final}
out_root=${OUT_ROOT:-build/tests/flat_timing}
levels="marshal_top marshal_lane marshal_packer"
check_timeout=3600
passed=0
failed=0

outcome() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# A copy links every file of the original views; a fault then replaces or
# removes one of them.
copy_views() {
    local copy=$out_root/$1/views
    rm -rf "$out_root/$1"
    for level in $levels; do
        mkdir -p "$copy/$level"
        for file in "$view_root/$level/$view_stage".{v,spef}; do
            [ -e "$file" ] && ln -s "$(realpath "$file")" "$copy/$level/"
        done
    done
    echo "$copy"
}

# Runs the check on a copy with extra settings: case, view root, settings...
# The log keeps the item lines and the verdict; the exit status is returned.
run_check() {
    local name=$1 root=$2
    shift 2
    mkdir -p "$out_root/$name"
    env VIEW_ROOT="$root" VIEW_STAGE="$view_stage" OUT_DIR="$out_root/$name/reports" \
        CORNER=slow MODE=func "$@" \
        timeout $check_timeout sta -no_init -no_splash -exit flow/checks/flat_timing.tcl \
        > "$out_root/$name/check.log" 2>&1
}

# Status of one item in a case's log, or "missing"
item() {
    local status
    status=$(awk -v name="$2" '$2 == name { print $1; exit }' "$out_root/$1/check.log")
    echo "${status:-missing}"
}

verdict() {
    grep -E '^FLAT (PASS|FAIL)' "$out_root/$1/check.log" | head -n 1
}

for level in $levels; do
    if [ ! -r "$view_root/$level/$view_stage.v" ]; then
        outcome 1 "no netlist at $view_root/$level/$view_stage.v"
        finish
    fi
done

# ----------------------------------------------------------------------------
# Original views
# ----------------------------------------------------------------------------

# The views must link and every sink must see a clock, or no fault below
# could be told apart from the original's own.
run_check original "$view_root"
status=$?
[ -n "$(verdict original)" ] && [ "$(item original link)" = PASS ] && [ "$(item original clock_reach)" = PASS ]
outcome $? "original views checked, exit $status, link $(item original link), clock_reach $(item original clock_reach): $(verdict original)"

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# The default reads SPEF, so a missing one fails before any timing
copy=$(copy_views missing_spef)
rm -f "$copy/marshal_lane/$view_stage.spef"
run_check missing_spef "$copy" PARASITICS=spef
status=$?
[ $status -ne 0 ] && [ "$(item missing_spef views)" = FAIL ]
outcome $? "missing lane SPEF: exit $status, views $(item missing_spef views)"

# A partition netlist without its module links as a black box
copy=$(copy_views missing_module)
rm -f "$copy/marshal_packer/$view_stage.v"
sed 's/^module marshal_packer\b/module marshal_packer_renamed/' \
    "$view_root/marshal_packer/$view_stage.v" > "$copy/marshal_packer/$view_stage.v"
run_check missing_module "$copy"
status=$?
[ $status -ne 0 ] && [ "$(item missing_module link)" = FAIL ]
outcome $? "packer module renamed: exit $status, link $(item missing_module link)"

# A limit may be tightened but never relaxed
run_check relaxed_limit "$view_root" FLAT_SKEW_LIMIT_PS=1000
status=$?
[ $status -ne 0 ] && [ "$(item relaxed_limit limits)" = FAIL ]
outcome $? "skew limit relaxed to 1000 ps: exit $status, limits $(item relaxed_limit limits)"

# One lane's clock pin left open in the top, so its registers lose the clock
copy=$(copy_views open_clock)
rm -f "$copy/marshal_top/$view_stage.v"
awk '/^ *marshal_lane u_lane2 / { open = 1 }
     open && /\.core_clk\(/ { sub(/\.core_clk\([^)]*\)/, ".core_clk()"); open = 0 }
     { print }' "$view_root/marshal_top/$view_stage.v" > "$copy/marshal_top/$view_stage.v"
if grep -q '\.core_clk()' "$copy/marshal_top/$view_stage.v"; then
    run_check open_clock "$copy"
    status=$?
    [ $status -ne 0 ] && [ "$(item original clock_reach)" = PASS ] && [ "$(item open_clock clock_reach)" = FAIL ]
    outcome $? "u_lane2 clock pin open: exit $status, clock_reach $(item original clock_reach) on the original, $(item open_clock clock_reach) on the copy"
else
    outcome 1 "u_lane2 clock pin open: no core_clk connection of u_lane2 found to open"
fi

# An insertion limit of 1 ps cannot be met by any clock
run_check tight_limit "$view_root" FLAT_INSERTION_LIMIT_PS=1
status=$?
[ $status -ne 0 ] && [ "$(item tight_limit core_clk_insertion)" = FAIL ] && [ "$(item tight_limit hclk_insertion)" = FAIL ]
outcome $? "insertion limit of 1 ps: exit $status, core_clk $(item tight_limit core_clk_insertion), hclk $(item tight_limit hclk_insertion)"

finish
