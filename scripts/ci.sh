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

# Release 1.3's sources, the newest, with their testbench, mutants and coverage
function_checks() {
  make eco3-src || return 1
  signoff run signoff/skardu_elf_eco3.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out build/signoff_function
  signoff_verdict build/ci/function.log "PASS|OPEN|PARTIAL"
}

# The frozen sources of releases 1.0 and 1.1, design and testbench only
# Their RTL changes no more, and release 1.3's mutants and coverage run over the same modules.
older_function_checks() {
  make eco-src || return 1
  signoff run signoff/skardu_elf.toml --only lock,design,bench -j 2 --out build/signoff_base_function \
    > build/ci/base_function.log 2>&1
  signoff_verdict build/ci/base_function.log "PASS|OPEN|PARTIAL" || return 1
  signoff run signoff/skardu_elf_eco1.toml --only lock,design,bench -j 2 --out build/signoff_eco1_function \
    > build/ci/eco1_function.log 2>&1
  signoff_verdict build/ci/eco1_function.log "PASS|OPEN|PARTIAL"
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

older_function_start=$(date +%s)
echo "ci: older_function started"
older_function_checks > build/ci/older_function.log 2>&1 &
older_function_job=$!

# Run the flow at full size through detailed routing and the final netlist, then hold it to its targets
step flow make final
step floorplan make check-floorplan
step early early_checks
step flow_results python3 scripts/flow_gate.py
step equivalence make equiv

# Build the release counter ECO on that routed layout and hold it to the same gates
step eco_flow make eco1-final
step eco_results make eco1-flow-gate
step eco_equivalence make eco1-equiv

# Add the spare cells to the release counter ECO's layout, hold them to the plan and the same gates
# Release 1.2's sources are release 1.1's, so the function checks above serve both.
step spares_flow make eco2-final
step spares_results make eco2-flow-gate
step spares_placement make check-spares
step spares_equivalence make eco2-equiv

# Fix the receive framing in the metal layers on that layout, hold it to the same gates and prove it
# against release 1.3's patched RTL
step framing_flow make eco3-final
step framing_results make eco3-flow-gate
step framing_spares make check-spares SPARE_DB=build/eco3/final/final.odb SPARE_USED=eco/framing_spares.tcl
step framing_equivalence make eco3-equiv

# Simulate the release counters' wrap from 65,535 to 0, too long for the sign-off bench
step release_wrap make eco3-wrap

wait "$function_job"
record function $? $(( $(date +%s) - function_start ))
wait "$older_function_job"
record older_function $? $(( $(date +%s) - older_function_start ))

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
