#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks, each step counted as passed or failed
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# Step runner
step() {
  local name=$1
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  echo "ci: ${name} ..."
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: ${name} passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "ci: ${name} FAILED ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 40 "$log"
  fi
}

# Sign-off verdict
# OPEN (every failure listed as pending) and PARTIAL (checks left out on
# purpose) pass here; FAIL, ERROR or a missing verdict line fail.
verdict() {
  local out rc last
  out=$("$@" 2>&1)
  rc=$?
  echo "$out"
  last=$(echo "$out" | grep -E '^SIGNOFF ' | tail -n 1)
  [[ $rc -eq 0 && $last =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

signoff_step() {
  local name=$1
  shift
  step "$name" verdict "$@"
}

# Lock, design, bench and mutants on the RTL
step lock signoff lock
signoff_step top-function signoff run signoff/cb_top.toml --only lock,design,bench,coverage,mutants

# Four-state reset check on the RTL, and its failure on a lost reset
step reset-check make -s check-reset-rtl
step reset-check-fails make -s check-reset-bad

# Reference model unit tests
step model-tests python3 -m pytest -q -p no:cacheprovider tests

# Flow of the bank through global placement and its clock tree,
# equivalence, floorplan
step bank-flow make ci-flow
step bank-equivalence make ci-equivalence
step floorplan make ci-floorplan
step floorplan-check-fails make ci-floorplan-bad

# Early sign-off of every level
signoff_step early-bank make -s ci-early-bank
signoff_step early-comp make -s ci-early-comp
signoff_step early-top make -s ci-early-top

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps:${failures}"
  exit 1
fi
