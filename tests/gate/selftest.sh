#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# selftest.sh
# Gate checks must reject known-bad inputs
# ----------------------------------------------------------------------------
set -uo pipefail

build=$1
source_dir=$(cd "$(dirname "$0")" && pwd)
work=$build/selftest
netlist=$build/tso.v
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [[ ! -f $netlist ]]; then
  echo "gate-selftest: FAIL missing $netlist"
  exit 1
fi

# expect_fail NAME PATTERN COMMAND...: the command must fail with PATTERN
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [[ $status -eq 0 ]]; then
    echo "    $name: bad input accepted, see $work/$name.log"
    failed=$((failed + 1))
  elif grep -Eq "$pattern" "$work/$name.log"; then
    echo "    $name: rejected ($(grep -E "$pattern" "$work/$name.log" | head -1 | cut -c1-100))"
    passed=$((passed + 1))
  else
    echo "    $name: failed without '$pattern', see $work/$name.log"
    failed=$((failed + 1))
  fi
}

# make_bad NAME ARGS...: faulty netlist copy and its simulation form
make_bad() {
  local name=$1
  shift
  if python3 "$source_dir/break_netlist.py" "$netlist" "$work/$name.v" "$@" > "$work/$name.break.log" 2>&1 \
    && sed -E -f "$source_dir/sim_names.sed" "$work/$name.v" > "$work/${name}_sim.v"; then
    return 0
  fi
  echo "    $name: bad netlist not made, see $work/$name.break.log"
  failed=$((failed + 1))
  return 1
}

# Good chain table
if ! python3 "$source_dir/scan_chains.py" "$netlist" --table "$work/chains.txt" > "$work/chains.log" 2>&1; then
  echo "gate-selftest: FAIL the good netlist does not pass the structure check, see $work/chains.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

if make_bad short --fault short-chain --chain 0; then
  expect_fail balance "core_clk chains unbalanced" \
    python3 "$source_dir/scan_chains.py" "$work/short.v"
fi

if make_bad synchroniser --fault synchroniser-end --chain 5; then
  expect_fail synchroniser-end "chain 5 ends on reset synchroniser" \
    python3 "$source_dir/scan_chains.py" "$work/synchroniser.v"
fi

if make_bad tied --fault si-constant --chain 7; then
  expect_fail broken-chain "chain 7 broken" \
    python3 "$source_dir/scan_chains.py" "$work/tied.v"
fi

# ----------------------------------------------------------------------------
# Shift simulation, chain 7 only, on a short margin
# ----------------------------------------------------------------------------

awk '$1 == 7' "$work/chains.txt" > "$work/chain7.txt"
if [[ -f $work/tied_sim.v ]]; then
  expect_fail shift-tied-si "scan-shift: FAIL mismatches on chain 7" \
    "$source_dir/scan_shift.sh" "$work/tied_sim.v" "$work/chain7.txt" "$work/shift_tied" +margin=32
fi

awk '$1 == 7 { $3 = 1 - $3; print }' "$work/chains.txt" > "$work/chain7_flipped.txt"
expect_fail shift-polarity "scan-shift: FAIL mismatches on chain 7" \
  "$source_dir/scan_shift.sh" "$build/tso_sim.v" "$work/chain7_flipped.txt" "$work/shift_polarity" +margin=32

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

if make_bad stuck --fault stuck-x --port cipher_tvalid; then
  expect_fail stuck-output "four-state: FAIL unknown.*cipher_tvalid" \
    "$source_dir/simulate.sh" four-state four_state_tb "$work/stuck_sim.v" "$work/stuck"
fi

if [[ $failed -eq 0 ]]; then
  echo "gate-selftest: PASS $passed of $passed bad inputs rejected"
else
  echo "gate-selftest: FAIL $failed of $((passed + failed)) bad inputs not rejected as expected"
fi
[[ $failed -eq 0 ]]
