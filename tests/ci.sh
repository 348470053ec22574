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
declare -A pids

# Synthesis and floorplan are single-threaded, so the function checks (about
# five cores) run beside them and are done before placement takes every
# core. After placement the early run takes about three cores, the check
# self-test three cases side by side, the gate self-test two simulations,
# and three other checks one core each; the scan shift gets the rest of the
# machine's cores, one chain group each.
threads=${FLOW_THREADS:-8}
cores=$(nproc)
gate_jobs=$(( cores - 10 < 1 ? 1 : cores - 10 > 8 ? 8 : cores - 10 ))
export FLOW_THREADS=$threads
placed=$(pwd -P)/build/tso/global.odb
begin=$(date +%s)

# verdict LOG: a signoff run passes here only with its own verdict line
verdict() {
    local line
    line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$1" | tail -1)
    echo "    $line"
    [[ "$line" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL)\  ]]
}

record() {
    local timing="$4 s, done at $SECONDS s"
    if [[ $2 -eq 0 ]]; then
        echo "PASS $1 ($timing)"
        passed=$((passed + 1))
    else
        echo "FAIL $1 ($timing, log: $3)"
        tail -20 "$3"
        failed=$((failed + 1))
    fi
}

# start NAME COMMAND...: runs in the background, logged and timed under build/ci
start() {
    local name=$1
    shift
    (
        started=$SECONDS
        "$@" > "build/ci/$name.log" 2>&1
        status=$?
        echo $((SECONDS - started)) > "build/ci/$name.time"
        exit $status
    ) &
    pids[$name]=$!
}

# finish NAME TITLE [signoff]: waits for it and records its result
finish() {
    wait "${pids[$1]}"
    local status=$?
    if [[ ${3:-} == signoff ]]; then
        verdict "build/ci/$1.log" || status=1
    fi
    record "$2" $status "build/ci/$1.log" "$(cat "build/ci/$1.time" 2> /dev/null || echo "?")"
}

# ----------------------------------------------------------------------------
# Function, cases and the flow through global placement
# ----------------------------------------------------------------------------

start function make function
start cases make check-cases
start flow make place-global
finish cases "model cases up to date"
finish flow "flow through global placement, stitching and legalisation"

# Stage times, from the results' own timestamps
previous=$begin
for result in synth.v floorplan.odb scan.odb pdn.odb global.odb; do
    [[ -f build/tso/$result ]] || break
    written=$(stat -c %Y "build/tso/$result")
    printf '    %-14s %5d s\n' "$result" $((written - previous))
    previous=$written
done

# ----------------------------------------------------------------------------
# Checks of the placed database, side by side
# ----------------------------------------------------------------------------

if [[ -f $placed ]]; then
    start faults make place-faults PLACED_DB=$placed FLOW_THREADS=1
    start early make early PLACED_DB=$placed
    start shift make scan-shift GATE_ODB=$placed GATE_BUILD=build/gate/global_shift GATE_JOBS=$gate_jobs
    start gate make four-state gate-selftest GATE_ODB=$placed GATE_JOBS=2
    start checks_selftest make checks-selftest CHECK_PLACE_DB=$placed CHECK_TREE_DB=$placed CHECK_THREADS=1 \
        CHECK_SELFTEST_JOBS=3
    start floorplan make check-floorplan PLACED_DB=$placed FLOW_THREADS=1
    finish floorplan "placed design against the floorplan and scan targets"
    start checks make check-utilisation check-port-gates check-slvt CHECK_DB=$placed CHECK_PLACE_DB=$placed CHECK_THREADS=1
    finish checks "utilisation, SLVT share and clock gates on port paths"
    finish checks_selftest "project checks fail on bad inputs"
    finish gate "four-state reset simulation and its bad inputs"
    finish faults "placement faults: constraints, legality and supplies"
    finish early "signoff --early on the placed database" signoff
    finish shift "scan shift through every chain"
else
    echo "missing $placed" > build/ci/placed.log
    record "placed database for the checks" 1 build/ci/placed.log 0
fi

finish function "signoff lock, design, bench, coverage and mutants" signoff

echo "$passed passed, $failed failed in $SECONDS s"
[[ $failed -eq 0 ]]
