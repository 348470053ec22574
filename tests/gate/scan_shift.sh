#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh
# Scan shift of every chain, in simulations side by side
# ----------------------------------------------------------------------------
set -uo pipefail

netlist=$1
chains=$2
stem=$3
shift 3

source_dir=$(cd "$(dirname "$0")" && pwd)
jobs=${GATE_JOBS:-4}

fail() {
  echo "scan-shift: FAIL $*"
  exit 1
}

[[ -f $chains ]] || fail "missing chain table $chains"
indices=($(awk '{ print $1 }' "$chains"))
[[ ${#indices[@]} -gt 0 ]] || fail "no chains in $chains"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "GATE_JOBS is '$jobs', not a count"

# Chains are dealt to the runs in turn, and each run holds the chains of the
# others at 0. Shifting every chain in one run toggles the whole data path
# on each edge, and takes several times as long as a run of one chain.
runs=$(( jobs < ${#indices[@]} ? jobs : ${#indices[@]} ))
groups=()
for position in "${!indices[@]}"; do
  run=$(( position % runs ))
  groups[$run]+="${groups[$run]:+,}${indices[$position]}"
done

for run in "${!groups[@]}"; do
  "$source_dir/simulate.sh" scan-shift scan_shift_tb "$netlist" "${stem}_$run" \
    +chains="$chains" +only="${groups[$run]}" "$@" > "${stem}_$run.verdict" 2>&1 &
done
wait

# Verdict
chain_count=0
checked=0
mismatched=""
stopped=""
rows=""
for run in "${!groups[@]}"; do
  verdict=$(tail -n 1 "${stem}_$run.verdict" 2> /dev/null)
  if [[ $verdict =~ ^scan-shift:\ PASS\ ([0-9]+)\ chains,\ [0-9]+\ shift\ cycles,\ ([0-9]+)\ bits\ checked ]]; then
    chain_count=$((chain_count + BASH_REMATCH[1]))
    checked=$((checked + BASH_REMATCH[2]))
  elif [[ $verdict =~ ^scan-shift:\ FAIL\ mismatches\ on\ chain\ (.*)$ ]]; then
    mismatched+=" ${BASH_REMATCH[1]}"
  else
    stopped+=" ${groups[$run]}"
    echo "chains ${groups[$run]}: ${verdict:-no verdict}, see ${stem}_$run.verdict"
  fi
  rows+=$(grep -E "^ +[0-9]+ +[0-9]+ +(non-)?inverting " "${stem}_$run.log" 2> /dev/null)$'\n'
done
echo "chain  length  polarity       checked  mismatches"
sort -n <<< "${rows%$'\n'}" | grep -v '^$'

if [[ -n $mismatched || -n $stopped ]]; then
  echo "scan-shift: FAIL${mismatched:+ mismatches on chain$mismatched}${stopped:+ no verdict on chains$stopped}"
  exit 1
fi
if [[ $chain_count -ne ${#indices[@]} ]]; then
  fail "$chain_count of ${#indices[@]} chains shifted"
fi
echo "scan-shift: PASS $chain_count chains in ${#groups[@]} runs, $checked bits checked, 0 mismatches"
