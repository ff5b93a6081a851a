#!/usr/bin/env bash
# ============================================================================
# signoff.sh : tally of the sign-off runs and project checks of every level
# ============================================================================
# Reads the one-word results that flow/signoff.mk writes under
# $BUILD/signoff. A missing or unreadable result counts as failed: its item
# did not run, or an input of it failed to build.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=$build/signoff
items="signoff_marshal_lane signoff_marshal_packer signoff_marshal_top
       signoff_marshal_lane_a1 signoff_marshal_top_a1
       m1_compare_test m1_compare_marshal_lane m1_compare_marshal_packer m1_compare_marshal_top
       targets_marshal_lane floorplan_marshal_lane scan_marshal_lane
       targets_marshal_packer floorplan_marshal_packer scan_marshal_packer
       targets_marshal_top floorplan_marshal_top scan_marshal_top
       fourstate a1_gates
       check-flat-slow check-flat-fast check-flat-shift-slow check-flat-shift-fast
       handoff"
passed=0
failed=0
open=0
failures=""
for item in $items; do
    result=$(cat "$out/$item.result" 2>/dev/null || echo missing)
    case $result in
        pass) passed=$((passed + 1)) ;;
        open) open=$((open + 1)) ;;
        *)    failed=$((failed + 1))
              failures="$failures $item"
              [ "$result" = fail ] || result="fail (no result)" ;;
    esac
    printf '%-28s %s\n' "$item" "$(echo "$result" | tr a-z A-Z)"
    case $item in
        signoff_*) grep -hE "^SIGNOFF" "$out/${item#signoff_}.log" 2>/dev/null | sed 's/^/    /' ;;
    esac
done
echo "failed:$failures"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
