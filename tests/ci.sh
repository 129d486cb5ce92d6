#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL"
  fi
}

verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_function() {
  signoff run signoff/frs.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/function 2>&1 | tee build/ci/function.log
  verdict build/ci/function.log
}

flow_place() {
  make place sram-views NUM_CORES="$jobs" 2>&1 | tail -n 40
}

signoff_early() {
  signoff run signoff/frs.toml --early build/frs/place/frs.odb -j "$jobs" --out build/ci/early 2>&1 | tee build/ci/early.log
  verdict build/ci/early.log
}

floorplan_check() {
  openroad -python -exit -no_splash tests/check_floorplan.py build/frs/place/frs.odb \
    --floorplan build/frs/floorplan/frs.odb --chains
}

floorplan_check_rejects_bad_input() {
  local log=build/ci/bad_floorplan.log
  openroad -python -exit -no_splash tests/check_floorplan.py tests/cases/turned_bank.def \
    --lef tests/cases/logic_block.lef --settings tests/cases/settings.mk > "$log" 2>&1
  local status=$?
  cat "$log"
  [ "$status" -ne 0 ] && grep -q "flow_bank_7 is MY in the east column" "$log"
}

spare_reach_rejects_bad_input() {
  local log=build/ci/bad_spares.log
  OUTPUT=build/ci/spares_dropped.odb openroad -no_init -exit -db build/frs/place/frs.odb tests/cases/drop_spares.tcl \
    > "$log" 2>&1 || { cat "$log"; return 1; }
  openroad -python -exit -no_splash tests/check_floorplan.py build/ci/spares_dropped.odb \
    --floorplan build/frs/floorplan/frs.odb >> "$log" 2>&1
  local status=$?
  grep -E "^(FAIL|PASS)  spare" "$log"
  [ "$status" -ne 0 ] && grep -q "^FAIL  spare_reach: .*u_merge\..* over 25 um" "$log"
}

spare_check_rejects_spoiled_group() {
  local log=build/ci/spoiled_spares.log
  OUTPUT=build/ci/spares_spoiled.odb openroad -no_init -exit -db build/frs/place/frs.odb tests/cases/spoil_spares.tcl \
    > "$log" 2>&1 || { cat "$log"; return 1; }
  openroad -python -exit -no_splash tests/check_floorplan.py build/ci/spares_spoiled.odb \
    --floorplan build/frs/floorplan/frs.odb --placed build/frs/place/frs.odb >> "$log" 2>&1
  local status=$?
  grep -E "^(FAIL|PASS)  (spare|netlist_names)" "$log"
  [ "$status" -ne 0 ] && grep -q "^FAIL  spares: spare_merge_01 holds" "$log" \
    && grep -q "^FAIL  spares_kept: spare_merge_01_00 is INVx2" "$log" \
    && grep -q "^FAIL  netlist_names: net spare_merge_01_tie has the name of a cell" "$log"
}

digest_rejects_moved_cell() {
  local log=build/ci/digest.log
  openroad -python -exit -no_splash flow/digest.py build/frs/place/frs.odb --write build/ci/place.digest > "$log" 2>&1 \
    && openroad -python -exit -no_splash flow/digest.py build/frs/place/frs.odb --check build/ci/place.digest >> "$log" 2>&1 \
    && OUTPUT=build/ci/moved.odb openroad -no_init -exit -db build/frs/place/frs.odb tests/cases/move_one_cell.tcl >> "$log" 2>&1 \
    || { cat "$log"; return 1; }
  openroad -python -exit -no_splash flow/digest.py build/ci/moved.odb --check build/ci/place.digest >> "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL)  digest|^moved" "$log"
  [ "$status" -ne 0 ] && grep -q "^FAIL  digest: " "$log"
}

own_checks_reject_bad_inputs() {
  make --no-print-directory checks-fail
}

mkdir -p build/ci
step "signoff lock, design, bench, coverage, mutants" signoff_function
step "flow through placement" flow_place
step "signoff early on the placed database" signoff_early
step "floorplan and scan targets" floorplan_check
step "floorplan check fails on a bad input" floorplan_check_rejects_bad_input
step "spare reach check fails without the merge's spares" spare_reach_rejects_bad_input
step "spare and name checks fail on a resized spare, a cut supply and a tie net named like its cell" spare_check_rejects_spoiled_group
step "layout digest fails on a moved cell" digest_rejects_moved_cell
step "own sign-off scripts fail on bad inputs" own_checks_reject_bad_inputs

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
