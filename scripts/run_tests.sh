#!/bin/bash
# Project tests: reference model, release 1.3's bench, coverage and mutants on its
# patched copy, release 1.0's flow to placement with early sign-off and the floorplan
# check, and early sign-off of the ECO levels. The RTL and bench of releases 1.0 to 1.2
# stay as they were, so their lock and design checks run here and their bench runs in
# make signoff.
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
step function signoff run signoff/spfi_chip.toml --only lock,design -j "${JOBS:-8}" --out build/test/function
step fct-sources make -C eco/fct sources
step fct-function signoff run signoff/spfi_chip_eco_fct.toml -D result=build/fct --only lock,design \
  --out build/test/fct_function
step fix-sources make -C eco/fix sources
step fix-function signoff run signoff/spfi_chip_eco_fix.toml -D result=build/fix --only lock,design,bench,coverage,mutants \
  -j "${JOBS:-8}" --out build/test/fix_function
step flow make -C flow place
step early signoff run signoff/spfi_chip.toml --early build/flow/3_place.odb --out build/test/early
step floorplan make -C flow check
step eco-function signoff run signoff/spfi_chip_eco.toml -D result=build/eco --only lock,design --out build/test/eco_function
step eco-early signoff run signoff/spfi_chip_eco.toml --early build/flow/3_place.odb --out build/test/eco_early
step fix-synth make -C eco/fix synth
step fix-early signoff run signoff/spfi_chip_eco_fix.toml -D result=build/fix --early build/fix/1_synth.v \
  --out build/test/fix_early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
