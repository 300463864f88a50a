#!/bin/bash
# Project tests: reference model, bench, coverage and mutants, flow to placement, early
# sign-off on the placed database, and the floorplan check. The ECO level shares
# release 1.0's RTL and placement, so its lock, design and early sign-off run on the same
# sources and database.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

step reference python3 -m pytest -q tests
step function signoff run signoff/spfi_chip.toml --only lock,design,bench,coverage,mutants -j "${JOBS:-8}" --out build/test/function
step flow make -C flow place
step early signoff run signoff/spfi_chip.toml --early build/flow/3_place.odb --out build/test/early
step floorplan make -C flow check
step eco-function signoff run signoff/spfi_chip_eco.toml -D result=build/eco --only lock,design --out build/test/eco_function
step eco-early signoff run signoff/spfi_chip_eco.toml --early build/flow/3_place.odb --out build/test/eco_early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
