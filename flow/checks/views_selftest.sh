#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views_selftest.sh
# The views check must fail on faulty copies of good views
# ----------------------------------------------------------------------------
set -uo pipefail

good=$(cd "$1" && pwd)
checks=$(cd "$(dirname "$0")" && pwd)
out=${CHECK_OUT:-build/checks/selftest}/views
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"

# copy_of NAME: links to every good view, to be replaced one at a time
copy_of() {
    mkdir -p "$out/$1"
    ln -s "$good"/tso* "$out/$1/"
}

# Bad inputs
copy_of liberty_cut
rm "$out/liberty_cut/tso_tt.lib"
head -c $(( $(stat -c %s "$good/tso_tt.lib") / 2 )) "$good/tso_tt.lib" > "$out/liberty_cut/tso_tt.lib"

copy_of lef_pin
rm "$out/lef_pin/tso.lef"
awk '/^  PIN host_tdata\[0\]$/ { skip = 1 } !skip { print } /^  END host_tdata\[0\]$/ { skip = 0 }' \
    "$good/tso.lef" > "$out/lef_pin/tso.lef"

copy_of gds_empty
rm "$out/gds_empty/tso.gds"
"$python" -c 'import sys, klayout.db as k; l = k.Layout(); l.create_cell("tso"); l.write(sys.argv[1])' \
    "$out/gds_empty/tso.gds"

copy_of spef_cut
rm "$out/spef_cut/tso_ss.spef"
head -c $(( $(stat -c %s "$good/tso_ss.spef") / 2 )) "$good/tso_ss.spef" > "$out/spef_cut/tso_ss.spef"

copy_of sdc_source
rm "$out/sdc_source/tso_func.sdc"
echo "source constraints/tso_func.sdc" > "$out/sdc_source/tso_func.sdc"

copy_of netlist_missing
rm "$out/netlist_missing/tso.v"

# expect_fail NAME REASON
passed=0
failed=0
expect_fail() {
    local name=$1 reason=$2
    local output status verdict
    output=$(CHECK_OUT="$out/results" "$checks/views.sh" "$name" "$out/$name")
    status=$?
    verdict=$(tail -1 <<< "$output")
    if [[ $status -eq 1 && $verdict =~ ^views:\ FAIL\ $name\ .*$reason ]]; then
        echo "failed as it must: $verdict"
        passed=$((passed + 1))
    else
        echo "did not fail on its bad input (exit $status): $verdict"
        failed=$((failed + 1))
    fi
}

expect_fail netlist_missing "tso.v is missing"
expect_fail lef_pin         "liberty: .*differ: 1 pins only in the Liberty"
expect_fail gds_empty       "gds: .*tso is empty"
expect_fail liberty_cut     "liberty: exit 1, .*tso_tt.lib"
expect_fail sdc_source      "sdc_func: exit 1, .*tso_func.sdc"
expect_fail spef_cut        "spef_ss: exit 1, .*tso_ss.spef"

# Verdict
if [[ $failed -eq 0 ]]; then
    echo "views-selftest: PASS $passed of $((passed + failed)) bad views failed"
    exit 0
fi
echo "views-selftest: FAIL $failed of $((passed + failed)) bad views passed or did not run"
exit 1
