#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# simulate.sh
# Compile and run one gate-level testbench in Icarus
# ----------------------------------------------------------------------------
set -uo pipefail

check=$1
top=$2
netlist=$3
stem=$4
shift 4

source_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$source_dir/../.." && pwd)
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
time_limit=${GATE_TIME_LIMIT:-1800}

# The platform's sequential model already holds ICGx1_ASAP7_75t_R, so the
# clock gate model under tb/models is left out to avoid a second definition.
models=(
  "$cell_dir"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$cell_dir"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$cell_dir"/asap7sc7p5t_OA_RVT_TT_201020.v
  "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$cell_dir"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  "$source_dir"/delayed_flops.v
  "$root"/tb/models/fakeram7_64x256.sv
  "$root"/tb/models/fakeram7_256x256.sv
  "$root"/tb/models/fakeram_256x64.sv
)

fail() {
  echo "$check: FAIL $*"
  exit 1
}

for file in "$netlist" "$source_dir/$top.sv" "${models[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
command -v iverilog > /dev/null || fail "iverilog not found"

# Compile
rm -f "$stem.vvp" "$stem.log" "$stem.compile.log"
iverilog -g2012 -o "$stem.vvp" -s "$top" "$source_dir/$top.sv" "$netlist" "${models[@]}" \
  > "$stem.compile.log" 2>&1 || fail "compile error, see $stem.compile.log"

# Icarus drops three ifnone edge paths of the set-reset flop model. They
# carry only delays, which these zero-delay runs do not use.
unexpected=$(grep -v -c 'sorry: ifnone with an edge-sensitive path is not supported' "$stem.compile.log")
[[ $unexpected -eq 0 ]] || fail "$unexpected unexpected compiler messages, see $stem.compile.log"

# Run
start=$SECONDS
timeout "$time_limit" vvp -n "$stem.vvp" "$@" > "$stem.log" 2>&1
status=$?
echo "$check: simulation took $((SECONDS - start)) s, exit $status" >> "$stem.log"

verdict=$(grep -E "^$check: (PASS|FAIL)" "$stem.log" | tail -1)
[[ -n $verdict ]] || fail "no verdict from the simulation (exit $status), see $stem.log"
[[ $status -eq 0 ]] || fail "simulator exit $status, see $stem.log"
echo "$verdict"
[[ $verdict == "$check: PASS"* ]]
