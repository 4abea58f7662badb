#!/bin/bash
# Clock report on damaged copies of the final layout: each case must fail as it says
set -uo pipefail

cases=tests/cases/clock
log=${BUILD:-build/flow}/clock
mkdir -p "$log"
failed=0
for case in "$cases"/*.tcl; do
  name=$(basename "$case" .tcl)
  expect=$(sed -n 's/^# expect: //p' "$case")
  echo "test clock report: $name, expecting $expect"
  STAGE=clock BUILD=${BUILD:-build/flow} CORNER=slow TIMED_STAGE=final CLOCK_CASE=$case \
    $PNR_COMMAND -log "$log/$name.log" scripts/clock_report.tcl > /dev/null 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "test clock report: $name MISSED: the report passed"
    failed=1
  elif ! grep -q "clock report: .*$expect" "$log/$name.log"; then
    echo "test clock report: $name MISSED: no '$expect' in $log/$name.log"
    failed=1
  else
    grep "clock report: .*$expect" "$log/$name.log" | head -1
  fi
done
if [ $failed -eq 0 ]; then
  echo "test clock report: pass"
fi
exit $failed
