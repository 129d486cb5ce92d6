#!/bin/bash
# usage: cells.sh OUTPUT
set -euo pipefail

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
output=$1
mkdir -p "$(dirname "$output")"

for file in "$kit"/stdcell/asap7sc7p5t_*.v "$kit"/stdcell/empty.v "$kit"/fakeram7_256x256.v "$kit"/fakeram_256x64.v "$kit"/fakeram7_256x32.v; do
  if [ ! -f "$file" ]; then
    echo "FAIL  cell model $file is missing"
    exit 1
  fi
done

# The kit models only the R cells, and the L and SL cells share their function, so every
# model is copied under all three names. Register and latch outputs get a 10 ps delay,
# because the clock tree has no delay here and a register behind a deeper branch would
# otherwise take its neighbour's new value in the same time step.
{
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
        "$kit"/stdcell/asap7sc7p5t_*.v "$kit"/stdcell/empty.v
  done

  # Icarus rejects the memories' specify blocks. Their writes OR the new word into the old
  # one, which keeps an X word X after a write of zeros, so a write replaces the word here.
  for memory in fakeram7_256x256 fakeram_256x64 fakeram7_256x32; do
    sed -e '/^\s*specify/,/^\s*endspecify/d' \
        -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        "$kit/$memory.v"
  done
} > "$output.new"

if [ "$(grep -c 'buf #0.01' "$output.new")" -eq 0 ] || grep -q '(wd_in) | (mem' "$output.new"; then
  echo "FAIL  the kit models no longer match the edits made to them"
  exit 1
fi
mv "$output.new" "$output"
