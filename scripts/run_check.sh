#!/usr/bin/env bash
# Run one check and keep its verdict

set -u

# Name, pending key, report, time limit in seconds, then the steps as command lines
name=$1
key=$2
report=$3
seconds=$4
shift 4

folder=$(dirname "$report")
log=${report%.rpt}.log
misses=$folder/misses
mkdir -p "$folder" "$misses"
rm -f "$report" "$misses/$name.txt"

# Run the steps in turn under one time limit
script=""
for step in "$@"; do
  script="${script:+$script && }$step"
done

echo "$name: started, log in $log"
start=$(date +%s)
timeout --kill-after=30 "$seconds" bash -c "$script" 2>&1 | tee "$log" |
  grep --line-buffered -E '^(PASS|FAIL) |^[a-z][a-z ]*: '
status=${PIPESTATUS[0]}
elapsed=$(( $(date +%s) - start ))

verdict=""
if [ -s "$report" ]; then
  verdict=$(grep -v '^[[:space:]]*$' "$report" | tail -n 1)
fi

# Judge the run
# It passes only when every step ended with status 0 and the report's last line is a PASS.
reason=""
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  reason="could not run: timed out after $seconds s"
elif [ -z "$verdict" ]; then
  cause=$(grep -m 1 'FAIL' "$log")
  [ -n "$cause" ] || cause=$(grep -E '[Ee]rror' "$log" | tail -n 1)
  reason="could not run: no report (exit status $status)${cause:+, $cause}"
elif [[ $verdict == "PASS $name:"* ]]; then
  if [ "$status" -ne 0 ]; then
    reason="could not run: exit status $status after a passing report"
  fi
elif [[ $verdict == "FAIL $name:"* ]]; then
  reason=${verdict#"FAIL $name: "}
else
  reason="could not run: unreadable verdict line: $verdict"
fi

if [ -z "$reason" ]; then
  echo "$name: PASS in $elapsed s, report $report"
  exit 0
fi

# Record the miss for the pending list
# A failing report names its own keys on MISS lines; a check that could not run takes its own key.
if [ -s "$report" ] && grep -q '^MISS ' "$report"; then
  grep '^MISS ' "$report" | while read -r _ miss_key text; do
    printf '%-24s %s\n' "$miss_key" "$text"
  done > "$misses/$name.txt"
else
  printf '%-24s %s\n' "$key" "$reason" > "$misses/$name.txt"
fi
echo "$name: FAIL in $elapsed s: $reason"
[ -s "$report" ] || echo "FAIL $name: $reason" > "$report"
exit 1
