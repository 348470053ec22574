#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Runs one check and prints its verdict
# ----------------------------------------------------------------------------
set -uo pipefail

name=$1
script=$2
out=${CHECK_OUT:-build/checks}
limit=${CHECK_TIME_LIMIT:-1800}
threads=${CHECK_THREADS:-4}
mkdir -p "$out"
log=$out/$name.log
rm -f "$out/$name.rpt"

start=$(date +%s)
timeout "$limit" openroad -exit -no_init -threads "$threads" "$script" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Report
if [[ -f $out/$name.rpt ]]; then
    grep -v -E "^$name: (PASS|FAIL)" "$out/$name.rpt"
fi

# Verdict
verdict=$(grep -E "^$name: (PASS|FAIL) " "$log" | tail -1)
if [[ $status -eq 0 && $verdict == "$name: PASS "* ]]; then
    echo "$verdict (${seconds} s)"
    exit 0
fi
if [[ $verdict == "$name: FAIL "* ]]; then
    echo "$verdict (${seconds} s)"
elif [[ $status -eq 124 ]]; then
    echo "$name: FAIL no verdict within $limit s (log $log)"
else
    error=$(grep -E '^(Error|\[ERROR)' "$log" | tail -1)
    echo "$name: FAIL openroad exit $status: ${error:-no verdict line} (log $log)"
fi
exit 1
