#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# selftest.sh
# Every check must fail on its faulty input
# ----------------------------------------------------------------------------
set -uo pipefail

checks=$(cd "$(dirname "$0")" && pwd)
out=${CHECK_OUT:-build/checks/selftest}
threads=${CHECK_THREADS:-4}
scan_db=${CHECK_SCAN_DB:-build/tso/scan.odb}
place_db=${CHECK_PLACE_DB:-build/tso/place.odb}
tree_db=${CHECK_TREE_DB:-build/tso/place.odb}
mkdir -p "$out"

# Bad inputs
if ! CHECK_OUT=$out timeout 600 openroad -exit -no_init -threads "$threads" \
    "$checks/bad_inputs.tcl" > "$out/bad_inputs.log" 2>&1; then
    echo "checks-selftest: FAIL the bad inputs were not written (log $out/bad_inputs.log)"
    exit 1
fi
grep '^bad input:\|added\|clock gate in front\|^eco:' "$out/bad_inputs.log"

# expect_fail NAME REASON [VARIABLE=VALUE ...]: one case, run in the
# background with at most $jobs side by side, each in a folder of its own
jobs=${CHECK_SELFTEST_JOBS:-3}
if ! [[ $jobs =~ ^[1-9][0-9]*$ ]]; then
    echo "checks-selftest: FAIL CHECK_SELFTEST_JOBS is '$jobs', not a count"
    exit 1
fi
cases=0
expect_fail() {
    local name=$1 reason=$2 case_dir="$out/case_$cases"
    shift 2
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do wait -n; done
    rm -rf "$case_dir"
    mkdir -p "$case_dir"
    (
        output=$(env CHECK_OUT="$case_dir" CHECK_THREADS="$threads" CHECK_PARASITICS=estimate "$@" \
            "$checks/run.sh" "$name" "$checks/$name.tcl")
        status=$?
        printf '%s\n' "$name" "$reason" "$(tail -1 <<< "$output")" > "$case_dir/verdict"
        echo "$status" > "$case_dir/status"
    ) &
    cases=$((cases + 1))
}

expect_fail utilisation "utilisation .* is outside"   CHECK_DB="$scan_db" CHECK_UTILISATION_TARGET=60
expect_fail slvt        "SLVT .* limit"               CHECK_DB="$out/slvt.odb"
expect_fail hold_area   "hold buffers .* limit"       CHECK_DB="$out/hold.odb"
expect_fail port_gates  "behind a clock gate"         CHECK_DB="$out/port_gate.odb"
expect_fail clocks      "cfg_clk mean is .* from core_clk" CHECK_DB="$out/cfg_delay.odb"
expect_fail clocks      "SRAM lead out of bounds"     CHECK_DB="$tree_db" CHECK_SRAM_LEAD_MIN_SS=1000
expect_fail slew        "nets above 20"               CHECK_DB="$tree_db" CHECK_SLEW_LIMIT=20
# Before the tree a clock is one net with thousands of sinks, far over the
# clock-net limit, once the check is told to judge it as a tree
expect_fail slew        "clock nets above 110"        CHECK_DB="$tree_db" CHECK_SLEW_LIMIT=1000000 CHECK_TREE_FANOUT=1000000
expect_fail eco         "cells changed, .* over the limit" CHECK_DB="$out/eco_resized.odb" CHECK_START_DB="$place_db"
expect_fail eco         "moved 3.000 um, over the limit"   CHECK_DB="$out/eco_moved.odb" CHECK_START_DB="$place_db"

wait

# Each case counts only with a status and a verdict of its own
passed=0
failed=0
for ((index = 0; index < cases; index++)); do
    case_dir="$out/case_$index"
    status=$(cat "$case_dir/status" 2> /dev/null || echo "missing")
    if ! { read -r name && read -r reason && read -r verdict; } < "$case_dir/verdict" 2> /dev/null; then
        name="case $index"
        reason="no verdict"
        verdict="no verdict written in $case_dir"
    fi
    if [[ $status == 1 && $verdict =~ ^$name:\ FAIL\ .*$reason ]]; then
        echo "failed as it must: $verdict"
        passed=$((passed + 1))
    else
        echo "did not fail on its bad input (exit $status): $verdict"
        failed=$((failed + 1))
    fi
done

# Verdict
if [[ $failed -eq 0 ]]; then
    echo "checks-selftest: PASS $passed of $((passed + failed)) checks failed on their bad inputs"
    exit 0
fi
echo "checks-selftest: FAIL $failed of $((passed + failed)) checks passed a bad input or did not run"
exit 1
