#!/bin/bash
# usage: run.sh NETLIST WORK_FOLDER
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
work=$2
mkdir -p "$work"

fail() {
  echo "FAIL  $1"
  echo "reset X check FAIL"
  exit 1
}

[ -f "$netlist" ] || fail "no such file: $netlist"
tests/scan_shift/cells.sh "$work/cells.v" || fail "the cell models could not be prepared"

echo "netlist $netlist"
start=$SECONDS
iverilog -g2012 -s reset_tb -o "$work/reset.vvp" tests/reset_x/reset_tb.sv "$netlist" "$work/cells.v" \
  > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | head -20
[ "$status" -eq 0 ] || fail "iverilog stopped with status $status"
echo "compiled in $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$work/reset.vvp" > "$work/reset.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)  |^reset X check|^resets released" "$work/reset.log"
echo "simulated in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^reset X check FAIL" "$work/reset.log" && exit 1
grep -q "^reset X check PASS" "$work/reset.log" || fail "the simulation gave no verdict, see $work/reset.log"
