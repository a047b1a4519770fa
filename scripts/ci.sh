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
  step_status=$?
  record "$name" "$step_status" $(( $(date +%s) - start ))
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

# Slack of the last stage, and router violations of every stage that routed
flow_results() {
  local status=0
  python3 scripts/flow_gate.py || status=1
  python3 scripts/flow_gate.py --route-report build/spares/timing.rpt || status=1
  if grep -q "router violations" build/eco/timing.rpt 2>/dev/null; then
    python3 scripts/flow_gate.py --route-report build/eco/timing.rpt || status=1
  fi
  return $status
}

early_checks() {
  signoff run signoff/skardu_elf.toml --early build/place/place.def -j 2 \
    --out build/signoff_early
  signoff_verdict build/ci/early.log "PARTIAL"
}

# Lane windows at SS and FF with the open timer, as make signoff times them
# A corner that misses a window exits 1 and make removes its report, so make's status is left to the
# gate. The gate reads each corner's log and fails on a session that stopped or a miss that no open
# item lists.
lane_windows() {
  make -k -j 2 lanes
  echo "lanes: make exit status $?"
  make --no-print-directory lane-gate
}

# Start the testbench, coverage and mutant checks beside the flow
function_start=$(date +%s)
echo "ci: function started"
function_checks > build/ci/function.log 2>&1 &
function_job=$!

# Run the flow at full size through detailed routing and the final netlist, then hold it to its targets
step flow make final
flow_status=$step_status
step floorplan make check-floorplan
step early early_checks
step flow_results flow_results

# Time the lane windows and the per-lane skew of the layout just built
# They run only when the flow step passed, since make would otherwise start again the stage that
# failed. A window that misses with an open item passes, and is shown here as well as in the log.
if [ "$flow_status" -eq 0 ]; then
  step lanes lane_windows
  grep ', listed as ' build/ci/lanes.log | sed 's/^/ci: /'
  step lane_skew make check-lane-skew
  step spares make check-spares
else
  for name in lanes lane_skew spares; do
    echo "$name: not run, the flow step failed" > "build/ci/$name.log"
    record "$name" 1 0
  done
fi

step equivalence make equiv

# Simulate the release counters' wrap from 65,535 to 0, too long for the sign-off bench
step release_wrap make wrap

wait "$function_job"
record function $? $(( $(date +%s) - function_start ))

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
