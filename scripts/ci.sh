#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a pass/fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# sign-off verdicts: exit 0 for PARTIAL or OPEN (every failure listed as pending)
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)' || return 1
  return "$status"
}

mkdir -p build/ci

step function signoff_step build/ci/function.log signoff/maloja_sync.toml -j "$jobs" \
  --out build/signoff/ci-function --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
step model make -s model-test
step power-equivalence sh tests/units/power_equivalence/run.sh
step ports sh tests/units/ports/run.sh
step infrastructure sh tests/units/infrastructure/run.sh
step flow make -s ci-flow
step equivalence make -s equivalence
step early signoff_step build/ci/early.log signoff/maloja_sync.toml -j "$jobs" --early build/flow/placed.def
step floorplan make -s floorplan-check

echo "ci:${failures:- none failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
