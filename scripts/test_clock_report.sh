#!/bin/bash
# Clock report on the final layout with one leaf clocked late: it must fail
set -uo pipefail

case=tests/cases/clock/late_leaf.tcl
log=${BUILD:-build/flow}/clock
mkdir -p "$log"
echo "test clock report: $case"
STAGE=clock BUILD=${BUILD:-build/flow} CORNER=slow TIMED_STAGE=final CLOCK_CASE=$case \
  $LAYPNR -no_init -no_splash -exit -log "$log/late_leaf.log" scripts/clock_report.tcl > /dev/null 2>&1
status=$?
grep "clock report" "$log/late_leaf.log"
if [ $status -eq 0 ]; then
  echo "test clock report: MISSED: the report passed"
  exit 1
fi
if ! grep -q "clock report: clk_core .*FAIL: skew over the limit" "$log/late_leaf.log"; then
  echo "test clock report: MISSED: no 'FAIL: skew over the limit' for clk_core"
  exit 1
fi
echo "test clock report: pass"
