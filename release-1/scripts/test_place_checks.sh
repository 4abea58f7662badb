#!/bin/bash
# Placement checks against a damaged design: each fault must be reported
set -uo pipefail

case=tests/cases/place/damage.tcl
out=${BUILD:-build/flow}/place_test
mkdir -p "$out"
echo "test place checks: $case"
STAGE=place_test $PNR_COMMAND -log "$out/place_test.log" "$case" > /dev/null 2>&1
if [ $? -eq 0 ]; then
  echo "test place checks: MISSED: the checks passed"
  exit 1
fi
failed=0
for fault in "unconstrained endpoints" "constraints match nothing" "has orientation R180" "supply pin"; do
  if grep -q "place check: FAIL .*$fault" "$out/place_test.log"; then
    grep -m1 "place check: FAIL .*$fault" "$out/place_test.log"
  else
    echo "test place checks: MISSED: no '$fault'"
    failed=1
  fi
done
exit $failed
