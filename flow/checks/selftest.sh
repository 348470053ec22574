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

# expect_fail NAME REASON [VARIABLE=VALUE ...]
passed=0
failed=0
expect_fail() {
    local name=$1 reason=$2
    shift 2
    local output status verdict
    output=$(env CHECK_OUT="$out/results" CHECK_THREADS="$threads" CHECK_PARASITICS=estimate "$@" \
        "$checks/run.sh" "$name" "$checks/$name.tcl")
    status=$?
    verdict=$(tail -1 <<< "$output")
    if [[ $status -eq 1 && $verdict =~ ^$name:\ FAIL\ .*$reason ]]; then
        echo "failed as it must: $verdict"
        passed=$((passed + 1))
    else
        echo "did not fail on its bad input (exit $status): $verdict"
        failed=$((failed + 1))
    fi
}

expect_fail utilisation "utilisation .* is outside"   CHECK_DB="$scan_db" CHECK_UTILISATION_TARGET=60
expect_fail slvt        "SLVT .* limit"               CHECK_DB="$out/slvt.odb"
expect_fail hold_area   "hold buffers .* limit"       CHECK_DB="$out/hold.odb"
expect_fail port_gates  "behind a clock gate"         CHECK_DB="$out/port_gate.odb"
expect_fail clocks      "cfg_clk mean is .* from core_clk" CHECK_DB="$out/cfg_delay.odb"
expect_fail clocks      "SRAM lead out of bounds"     CHECK_DB="$tree_db" CHECK_SRAM_LEAD_MIN_SS=1000
expect_fail slew        "nets above 20"               CHECK_DB="$tree_db" CHECK_SLEW_LIMIT=20
expect_fail eco         "cells changed, .* over the limit" CHECK_DB="$out/eco_resized.odb" CHECK_START_DB="$place_db"
expect_fail eco         "moved 3.000 um, over the limit"   CHECK_DB="$out/eco_moved.odb" CHECK_START_DB="$place_db"

# Verdict
if [[ $failed -eq 0 ]]; then
    echo "checks-selftest: PASS $passed of $((passed + failed)) checks failed on their bad inputs"
    exit 0
fi
echo "checks-selftest: FAIL $failed of $((passed + failed)) checks passed a bad input or did not run"
exit 1
