#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Integration checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# verdict LOG: a signoff run passes here only with its own verdict line
verdict() {
    local line
    line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$1" | tail -1)
    echo "    $line"
    [[ "$line" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL)\  ]]
}

record() {
    if [[ $2 -eq 0 ]]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1 (log: $3)"
        tail -20 "$3"
        failed=$((failed + 1))
    fi
}

# Function and flow side by side
make function > build/ci/function.log 2>&1 &
function_job=$!
make check-cases > build/ci/cases.log 2>&1
record "model cases up to date" $? build/ci/cases.log
make ci-flow > build/ci/flow.log 2>&1
record "flow through placement and floorplan check" $? build/ci/flow.log

# Early sign-off on the placed database
if [[ -f build/tso/place.odb ]]; then
    make early > build/ci/early.log 2>&1
    status=$?
    verdict build/ci/early.log || status=1
    record "signoff --early on the placed database" $status build/ci/early.log
else
    echo "missing build/tso/place.odb" > build/ci/early.log
    record "signoff --early on the placed database" 1 build/ci/early.log
fi

# Project checks on the placed database, side by side
if [[ -f build/tso/place.odb ]]; then
    make scan-shift > build/ci/scan_shift.log 2>&1 &
    scan_job=$!
    make four-state gate-selftest > build/ci/gate.log 2>&1 &
    gate_job=$!
    make check-utilisation check-port-gates check-slvt CHECK_DB=build/tso/place.odb > build/ci/checks.log 2>&1
    record "utilisation, SLVT share and clock gates on port paths" $? build/ci/checks.log
    make checks-selftest > build/ci/checks_selftest.log 2>&1
    record "project checks fail on bad inputs" $? build/ci/checks_selftest.log
    wait $scan_job
    record "scan shift through every chain" $? build/ci/scan_shift.log
    wait $gate_job
    record "four-state reset simulation and its bad inputs" $? build/ci/gate.log
fi

wait $function_job
status=$?
verdict build/ci/function.log || status=1
record "signoff lock, design, bench and mutants" $status build/ci/function.log

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
