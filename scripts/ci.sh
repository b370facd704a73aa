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

# Release 3.1's patched copy: its cases, then the ECO configuration's lock, design and bench
# checks, on four threads beside the steps below. Its verdict is counted after them.
eco2_checks() {
  make -s eco2-design && signoff_step build/ci/eco2.log signoff/maloja_sync_eco2.toml -j 4 \
    --out build/signoff/ci-eco2 --only lock,design,bench
}

step function signoff_step build/ci/function.log signoff/maloja_sync.toml -j "$jobs" \
  --out build/signoff/ci-function --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"
eco2_start=$SECONDS
( eco2_checks > build/ci/eco2_step.log 2>&1 ) &
eco2_pid=$!
step model make -s model-test
step power-equivalence sh tests/units/power_equivalence/run.sh
step flow make -s ci-flow
step equivalence make -s equivalence
step early signoff_step build/ci/early.log signoff/maloja_sync.toml -j "$jobs" --early build/flow/placed.def
step floorplan make -s floorplan-check

echo "=== eco2: release 3.1's copy, lock, design and bench (log build/ci/eco2_step.log)"
if wait "$eco2_pid"; then
  passed=$((passed + 1))
  tail -n 3 build/ci/eco2_step.log
  echo "=== eco2: pass ($((SECONDS - eco2_start)) s)"
else
  failed=$((failed + 1))
  failures="$failures eco2"
  tail -n 30 build/ci/eco2_step.log
  echo "=== eco2: FAIL ($((SECONDS - eco2_start)) s)"
fi

echo "ci:${failures:- none failed}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
