#!/usr/bin/env bash
# Lockstep runs and their verdicts
set -u

# In mode "match" every run must pass. In mode "mismatch" a broken design
# must show a mismatch in at least one run. A line of the run list holds a
# run's name, its kind (bench or scenario) and its command.
mode=$1
runs=$2
logs=$3
label=$4
timeout_s=${LOCKSTEP_TIMEOUT:-1200}
jobs=${LOCKSTEP_JOBS:-1}

test -s "$runs" || { echo "$label: no run list $runs"; echo "$label: 0 passed, 1 failed"; exit 1; }
rm -rf "$logs"
mkdir -p "$logs"

# run one command and judge its log, leaving the verdict beside the log
run_one() {
  local name=$1 kind=$2 command=$3
  local log=$logs/$name.log
  local start status seconds summary counts reason verdict details
  start=$(date +%s)
  timeout "$timeout_s" bash -c "$command" < /dev/null > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '^LOCKSTEP (PASS|FAIL)' "$log" | tail -n 1)
  counts=${summary#LOCKSTEP * }

  # a run must reach the comparison's summary and its own end marker
  reason=""
  if [ -z "$summary" ]; then
    reason="no comparison summary, exit $status"
  elif grep -q '^LOCKSTEP MISMATCH' "$log"; then
    reason="mismatch"
  elif [ "${summary#LOCKSTEP FAIL}" != "$summary" ]; then
    reason="too little compared"
  elif [ "$status" != 0 ]; then
    reason="exit $status with $(grep -ciE '^(ERROR|%Error)' "$log") error lines, $counts"
  elif [ "$kind" = bench ] && [ "$(grep '^BENCH' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    reason="no BENCH PASS"
  elif [ "$kind" = scenario ] && { ! grep -q '^SCENARIO END ' "$log" || grep -q '^SCENARIO ERROR' "$log"; }; then
    reason="no SCENARIO END"
  fi

  # print the lines of one run together, since runs end side by side
  details=$(grep -iE '^LOCKSTEP MISMATCH|check failed|error' "$log" | head -n 3 | sed 's/^/  /')
  if [ "$mode" = match ] && [ -z "$reason" ]; then
    verdict=pass
    details="$label: $name: PASS ($seconds s, $counts)"
  elif [ "$mode" = match ]; then
    verdict=fail
    details="${details:+$details
}$label: $name: FAIL ($reason, $seconds s, $log)"
  elif [ "$reason" = mismatch ]; then
    verdict=mismatch
    details="$(grep '^LOCKSTEP MISMATCH' "$log" | head -n 1 | sed 's/^/  /')
$label: $name: mismatch as it must ($seconds s)"
  elif [ -z "$summary" ]; then
    verdict=fail
    details="${details:+$details
}$label: $name: FAIL ($reason, $seconds s, $log)"
  else
    verdict=quiet
    details="$label: $name: no mismatch ($seconds s, ${reason:-passed})"
  fi
  printf '%s\n' "$details"
  echo "$verdict" > "$logs/$name.verdict"
}

# start up to LOCKSTEP_JOBS runs at a time, in the order of the list
total_start=$(date +%s)
names=()
while read -r name kind command; do
  [ -z "$name" ] && continue
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "$label: $name started"
  run_one "$name" "$kind" "$command" &
done < "$runs"
wait

count() {
  local verdict=$1 total=0 name
  for name in "${names[@]}"; do
    [ "$(cat "$logs/$name.verdict" 2>/dev/null)" = "$verdict" ] && total=$((total + 1))
  done
  echo "$total"
}

passed=$(count pass)
mismatched=$(count mismatch)
quiet=$(count quiet)
failed=$(( ${#names[@]} - passed - mismatched - quiet ))

echo "$label: $(( $(date +%s) - total_start )) s in all, $jobs at a time"
if [ "$mode" = match ]; then
  echo "$label: $passed passed, $failed failed"
  test "$failed" = 0 && test "$passed" -gt 0
else
  # The broken design must be caught, and every run must have run through.
  if [ "$mismatched" -gt 0 ] && [ "$failed" = 0 ]; then
    echo "$label: mismatches in $mismatched runs, FAIL as it must, PASS"
  else
    echo "$label: mismatches in $mismatched runs, $failed runs did not finish, FAIL"
    exit 1
  fi
fi
