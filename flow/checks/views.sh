#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# views.sh
# Reads back the hand-off views of one revision
# ----------------------------------------------------------------------------
set -uo pipefail

revision=$1
views=$2
checks=$(cd "$(dirname "$0")" && pwd)
out=${CHECK_OUT:-build/checks}/views/$revision
limit=${CHECK_TIME_LIMIT:-1800}
threads=${CHECK_THREADS:-4}
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

fail() {
    echo "views: FAIL $revision $*"
    exit 1
}

# Files
[[ -d $views ]] || fail "no views at $views"
names="tso.gds tso.lef tso.v tso_func.sdc tso_shift.sdc"
for corner in ss tt ff; do
    names="$names tso_$corner.lib tso_$corner.spef"
done
for name in $names; do
    [[ -s $views/$name ]] || fail "$name is missing or empty in $views"
done

# read_back NAME COMMAND...
# A tool passes only with exit 0 and a last line starting "read:".
read_back() {
    local name=$1
    shift
    local log=$out/$name.log
    timeout "$limit" env VIEWS="$views" CHECK_OUT="$out" "$@" > "$log" 2>&1
    local status=$?
    local summary
    summary=$(grep -E '^read: ' "$log" | tail -1)
    if [[ $status -eq 0 && -n $summary ]]; then
        echo "  $name: ${summary#read: }"
        return
    fi
    [[ $status -eq 124 ]] && fail "$name: no result within $limit s (log $log)"
    local error
    error=$(grep -E '^(Error|\[ERROR)' "$log" | tail -1)
    fail "$name: exit $status, ${error:-no read line} (log $log)"
}

# The LEF goes first, since the others are held to its pins and outline.
openroad=(openroad -exit -no_init -threads "$threads")
sta=(sta -no_init -exit -threads "$threads")
read_back lef "${openroad[@]}" "$checks/views_lef.tcl"
read_back gds "$python" "$checks/views_gds.py"
read_back liberty "${sta[@]}" "$checks/views_model.tcl"
read_back sdc_func env VIEWS_CORNER=ss VIEWS_MODE=func "${sta[@]}" "$checks/views_netlist.tcl"
read_back sdc_shift env VIEWS_CORNER=ss VIEWS_MODE=shift "${sta[@]}" "$checks/views_netlist.tcl"
for corner in ss tt ff; do
    read_back "spef_$corner" env VIEWS_CORNER=$corner "${sta[@]}" "$checks/views_netlist.tcl"
done

echo "views: PASS $revision, $(wc -w <<< "$names") views read back ($(( $(date +%s) - start )) s)"
