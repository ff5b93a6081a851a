#!/usr/bin/env bash
# ============================================================================
# flat_timing_test.sh : flat timing check against broken view copies
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${LEVEL:-marshal_top}
view_root=${VIEW_ROOT:-build}
view_stage=${VIEW_STAGE:-6_final}
out_root=${OUT_ROOT:-build/tests/flat_timing}
check_timeout=3600

# Levels linked, and the partition whose files a fault breaks
case $level in
    marshal_top)                  levels="marshal_top marshal_lane marshal_packer"; partition=marshal_lane ;;
    marshal_lane|marshal_packer)  levels=$level; partition=$level ;;
    *) echo "FAIL LEVEL is $level, not marshal_top, marshal_lane or marshal_packer"; exit 1 ;;
esac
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
    local view_level file
    for view_level in $levels; do
        mkdir -p "$copy/$view_level"
        for file in "$view_root/$view_level/$view_stage".{v,spef}; do
            [ -e "$file" ] && ln -s "$(realpath "$file")" "$copy/$view_level/"
        done
    done
    echo "$copy"
}

# Replaces one level's netlist in a copy by a filtered one: copy, level, filter...
filter_netlist() {
    local copy=$1 target=$2
    shift 2
    rm -f "$copy/$target/$view_stage.v"
    "$@" "$view_root/$target/$view_stage.v" > "$copy/$target/$view_stage.v"
}

# Runs the check on a copy with extra settings: case, view root, settings...
# The log keeps the item lines and the verdict; the exit status is returned.
run_check() {
    local name=$1 root=$2
    shift 2
    mkdir -p "$out_root/$name"
    env LEVEL="$level" VIEW_ROOT="$root" VIEW_STAGE="$view_stage" OUT_DIR="$out_root/$name/reports" \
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

# The loops name their level view_level, since $level is the level checked
for view_level in $levels; do
    if [ ! -r "$view_root/$view_level/$view_stage.v" ]; then
        outcome 1 "no netlist at $view_root/$view_level/$view_stage.v"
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
rm -f "$copy/$partition/$view_stage.spef"
run_check missing_spef "$copy" PARASITICS=spef
status=$?
[ $status -ne 0 ] && [ "$(item missing_spef views)" = FAIL ]
outcome $? "missing $partition SPEF: exit $status, views $(item missing_spef views)"

# Shift mode on the original views: every sink behind a clock gate is
# clocked, and every scan enable pin is held high
run_check shift "$view_root" MODE=shift
status=$?
[ -n "$(verdict shift)" ] && [ "$(item shift libraries)" = PASS ] && [ "$(item shift scan_enable)" = PASS ] \
    && [ "$(item shift clock_reach)" = PASS ]
outcome $? "shift mode: exit $status, libraries $(item shift libraries), scan_enable $(item shift scan_enable), clock_reach $(item shift clock_reach): $(verdict shift)"

# Shift mode with the open gate condition written in another form, so that
# the library copy keeps it and no rising edge passes a held gate
gate_libraries=$(grep -l clock_gate_out_pin $SLOW_LIB_FILES 2>/dev/null)
if [ -n "$gate_libraries" ]; then
    mkdir -p "$out_root/gate_condition/liberty"
    slow_libraries=""
    for file in $SLOW_LIB_FILES; do
        if echo "$gate_libraries" | grep -qxF "$file"; then
            target=$out_root/gate_condition/liberty/$(basename "$file")
            sed 's/when : "(ENA) + (!ENA \* SE)"/when : "(SE) + (ENA)"/' "$file" > "$target"
            file=$target
        fi
        slow_libraries="$slow_libraries $file"
    done
    run_check gate_condition "$view_root" MODE=shift SLOW_LIB_FILES="$slow_libraries"
    status=$?
    [ $status -ne 0 ] && [ "$(item gate_condition clock_reach)" = FAIL ]
    outcome $? "gate condition rewritten in shift mode: exit $status, clock_reach $(item gate_condition clock_reach)"
else
    outcome 1 "gate condition rewritten in shift mode: no slow library holds a clock gate"
fi

# Shift mode with one clock gate's scan enable left open
copy=$(copy_views open_gate_enable)
filter_netlist "$copy" "$partition" awk '
    !done && /^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { open = 1 }
    open && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE()"); open = 0; done = 1 }
    { print }'
if grep -q '\.SE()' "$copy/$partition/$view_stage.v"; then
    run_check open_gate_enable "$copy" MODE=shift
    status=$?
    [ $status -ne 0 ] && [ "$(item open_gate_enable scan_enable)" = FAIL ]
    outcome $? "clock gate SE open in $partition, shift mode: exit $status, scan_enable $(item open_gate_enable scan_enable)"
else
    outcome 1 "clock gate SE open in $partition, shift mode: no clock gate SE connection found to open"
fi

# Top only: hclk port driving nothing, and a lane without scan_en
if [ "$level" = marshal_top ]; then
    copy=$(copy_views open_hclk)
    filter_netlist "$copy" marshal_top sed 's/\.A(hclk)/.A()/'
    if grep -q '\.A()' "$copy/marshal_top/$view_stage.v"; then
        run_check open_hclk "$copy" MODE=shift
        status=$?
        [ $status -ne 0 ] && [ "$(item open_hclk clock_reach)" = FAIL ] && [ "$(item open_hclk hclk_insertion)" = FAIL ]
        outcome $? "hclk port open in shift mode: exit $status, clock_reach $(item open_hclk clock_reach), hclk_insertion $(item open_hclk hclk_insertion)"
    else
        outcome 1 "hclk port open in shift mode: no buffer on the hclk port found to open"
    fi

    copy=$(copy_views open_lane_enable)
    filter_netlist "$copy" marshal_top awk '
        /^ *marshal_lane u_lane1 / { open = 1 }
        open && /\.scan_en\(/ { sub(/\.scan_en\([^)]*\)/, ".scan_en()"); open = 0 }
        { print }'
    if grep -q '\.scan_en()' "$copy/marshal_top/$view_stage.v"; then
        run_check open_lane_enable "$copy" MODE=shift
        status=$?
        [ $status -ne 0 ] && [ "$(item open_lane_enable scan_enable)" = FAIL ]
        outcome $? "u_lane1 scan_en open in shift mode: exit $status, scan_enable $(item open_lane_enable scan_enable)"
    else
        outcome 1 "u_lane1 scan_en open in shift mode: no scan_en connection of u_lane1 found to open"
    fi
fi

# A netlist without its level's module links as a black box, or not at all
copy=$(copy_views missing_module)
filter_netlist "$copy" "${levels##* }" sed "s/^module ${levels##* }\b/module ${levels##* }_renamed/"
run_check missing_module "$copy"
status=$?
[ $status -ne 0 ] && [ "$(item missing_module link)" = FAIL ]
outcome $? "${levels##* } module renamed: exit $status, link $(item missing_module link)"

# A limit may be tightened but never relaxed
run_check relaxed_limit "$view_root" FLAT_SKEW_LIMIT_PS=1000
status=$?
[ $status -ne 0 ] && [ "$(item relaxed_limit limits)" = FAIL ]
outcome $? "skew limit relaxed to 1000 ps: exit $status, limits $(item relaxed_limit limits)"

# A clock left open, so that the registers behind it lose the clock: one
# lane's clock pin at the top, one clock gate's clock pin in a partition
copy=$(copy_views open_clock)
if [ "$level" = marshal_top ]; then
    opened="u_lane2 core_clk"
    opened_file=$copy/marshal_top/$view_stage.v
    filter_netlist "$copy" marshal_top awk '
        /^ *marshal_lane u_lane2 / { open = 1 }
        open && /\.core_clk\(/ { sub(/\.core_clk\([^)]*\)/, ".core_clk()"); open = 0 }
        { print }'
else
    opened="clock gate CLK"
    opened_file=$copy/$level/$view_stage.v
    filter_netlist "$copy" "$level" awk '
        !done && /^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { open = 1 }
        open && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK()"); open = 0; done = 1 }
        { print }'
fi
if grep -qE '\.(core_clk|CLK)\(\)' "$opened_file"; then
    run_check open_clock "$copy"
    status=$?
    [ $status -ne 0 ] && [ "$(item original clock_reach)" = PASS ] && [ "$(item open_clock clock_reach)" = FAIL ]
    outcome $? "$opened open: exit $status, clock_reach $(item original clock_reach) on the original, $(item open_clock clock_reach) on the copy"
else
    outcome 1 "$opened open: no connection found to open"
fi

# An insertion limit of 1 ps cannot be met by any clock
run_check tight_limit "$view_root" FLAT_INSERTION_LIMIT_PS=1
status=$?
insertion_failed=0
for clock in core_clk hclk; do
    if [ "$level" = marshal_top ] || [ $clock = core_clk ]; then
        [ "$(item tight_limit ${clock}_insertion)" = FAIL ] || insertion_failed=1
    fi
done
[ $status -ne 0 ] && [ $insertion_failed -eq 0 ]
outcome $? "insertion limit of 1 ps: exit $status, core_clk $(item tight_limit core_clk_insertion), hclk $(item tight_limit hclk_insertion)"

finish
