#!/bin/bash
# usage: run.sh NETLIST CHAIN_FILE WORK_FOLDER
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
chains=$2
work=$3
mkdir -p "$work"

fail() {
  echo "FAIL  $1"
  echo "scan shift FAIL"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || fail "no such file: $file"
done

# chain lengths from the stitcher's list, one register a line in shift order
lengths=()
for chain in $(seq 0 15); do
  count=$(awk -v chain="$chain" '$1 == chain' "$chains" | wc -l)
  [ "$count" -gt 0 ] || fail "$chains lists no register for chain $chain"
  lengths+=("+length$chain=$count")
done

tests/scan_shift/cells.sh "$work/cells.v" || fail "the cell models could not be prepared"

echo "netlist $netlist, chains $chains"
start=$SECONDS
iverilog -g2012 -s scan_tb -o "$work/scan.vvp" tests/scan_shift/scan_tb.sv "$netlist" "$work/cells.v" \
  > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | head -20
[ "$status" -eq 0 ] || fail "iverilog stopped with status $status"
echo "compiled in $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$work/scan.vvp" "${lengths[@]}" > "$work/scan.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)  chain|^scan shift|FAIL  no usable" "$work/scan.log"
echo "simulated in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^scan shift FAIL" "$work/scan.log" && exit 1
grep -q "^scan shift PASS" "$work/scan.log" || fail "the simulation gave no verdict, see $work/scan.log"
