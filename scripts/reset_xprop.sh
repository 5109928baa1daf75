#!/bin/bash
# usage: scripts/reset_xprop.sh rtl | netlist NETLIST
set -u -o pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
out=${XPROP_DIR:-build/xprop/$mode}
case_file=${XPROP_CASE:-}
compile_seconds=${XPROP_COMPILE_TIMEOUT:-600}
run_seconds=${XPROP_RUN_TIMEOUT:-900}

fail() {
  echo "FAIL reset_xprop: $*"
  exit 1
}

[ "$mode" = rtl ] || [ "$mode" = netlist ] || fail "mode '$mode' is neither rtl nor netlist"
for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p $out || fail "cannot create $out"

# design sources
if [ "$mode" = rtl ]; then
  design_file=${DESIGN_JSON:-design.json}
  design=$(python3 -c "import json; print(' '.join(json.load(open('$design_file'))['files']))") ||
    fail "$design_file has no file list"
  cells=""
else
  netlist=${2:-}
  [ -s "$netlist" ] || fail "netlist '$netlist' not found"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  models=$FLOW_HOME/platforms/asap7/verilog/stdcell
  cells=$(ls $models/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v $models/asap7sc7p5t_SEQ_RVT_TT_*.v) ||
    fail "cell models missing in $models"

  # The kit has behavioural models of the RVT cells only, so every other Vt
  # flavour is simulated with the RVT model of the same cell.
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $netlist > $out/netlist.v || fail "cannot copy $netlist"
  design=$out/netlist.v
fi

# mutated copy of one source
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "case $case_file not found"
  target=$(sed -n 's/^# file: //p' $case_file)
  [ -n "$target" ] || fail "case $case_file names no file"
  [[ " $design " == *" $target "* ]] || fail "case $case_file names $target, which is not a design source"
  mkdir -p $out/case
  mutated=$out/case/$(basename $target)
  sed -f $case_file $target > $mutated || fail "case $case_file does not apply"
  cmp -s $target $mutated && fail "case $case_file changes nothing in $target"
  design=$(echo " $design " | sed "s| $target | $mutated |")
  echo "reset_xprop: $target replaced by its copy under $case_file"
fi

# compile and run
start=$(date +%s)
timeout $compile_seconds iverilog -g2012 -o $out/reset_xprop.vvp -s reset_xprop_tb \
  ${XPROP_TB:-scripts/reset_xprop_tb.sv} $design macros/*.v $cells > $out/compile.log 2>&1
status=$?
[ $status -eq 124 ] && fail "compile time-out after $compile_seconds s"
[ $status -eq 0 ] || { tail -n 20 $out/compile.log; fail "compile error, see $out/compile.log"; }

# Icarus before version 13 leaves the delayed clock and data nets of the kit's
# flop models undriven, and every flop would then hold X.
grep -m 1 "will not be driven" $out/compile.log &&
  fail "the simulator does not drive the cell models' delayed signals, see $out/compile.log"

timeout $run_seconds vvp -n $out/reset_xprop.vvp > $out/sim.log 2>&1
status=$?
seconds=$(($(date +%s) - start))
grep "^XPROP" $out/sim.log | head -n 40
[ $status -eq 124 ] && fail "simulation time-out after $run_seconds s"
[ $status -eq 0 ] || fail "simulator exit status $status, see $out/sim.log"

# verdict
echo "reset_xprop: $mode in $seconds s"
error=$(grep -m 1 "^XPROP ERROR" $out/sim.log | sed 's/^XPROP ERROR //')
[ -n "$error" ] && fail "$error"
grep -q "^XPROP PASS$" $out/sim.log || fail "no verdict in $out/sim.log"
echo "PASS reset_xprop"
