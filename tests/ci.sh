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
step "own sign-off scripts fail on bad inputs" own_checks_reject_bad_inputs

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
