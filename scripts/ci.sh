#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

# Count one step's verdict
record() {
  local name="$1"
  local status="$2"
  local seconds="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $seconds s, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# Run one step in the foreground
step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  echo "ci: $name started"
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $? $(( $(date +%s) - start ))
}

# Check that a sign-off run ended in an accepted verdict
signoff_verdict() {
  local log="$1"
  local accept="$2"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  echo "verdict: ${verdict:-none}"
  [[ "$verdict" =~ ^SIGNOFF\ ($accept) ]]
}

# The testbench with its mutants and coverage
function_checks() {
  signoff run signoff/skardu_elf.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out build/signoff_function
  signoff_verdict build/ci/function.log "PASS|OPEN|PARTIAL"
}

early_checks() {
  signoff run signoff/skardu_elf.toml --early build/place/place.def -j 2 \
    --out build/signoff_early
  signoff_verdict build/ci/early.log "PARTIAL"
}

# Start the testbench, coverage and mutant checks beside the flow
function_start=$(date +%s)
echo "ci: function started"
function_checks > build/ci/function.log 2>&1 &
function_job=$!

# Run the flow at full size through detailed routing and the final netlist, then hold it to its targets
step flow make final
step floorplan make check-floorplan
step early early_checks
step flow_results python3 scripts/flow_gate.py
step equivalence make equiv

wait "$function_job"
record function $? $(( $(date +%s) - function_start ))

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
