#!/bin/bash
# Floorplan check against damaged layouts: each case must fail as it says
set -uo pipefail

cases=tests/cases/floorplan
log=${BUILD:-build/flow}/check
mkdir -p "$log"
failed=0
for case in "$cases"/*.tcl; do
  name=$(basename "$case" .tcl)
  expect=$(sed -n 's/^# expect: //p' "$case")
  echo "test check floorplan: $name, expecting $expect"
  STAGE=check CHECK_CASE=$case CHECK_DB=${BUILD:-build/flow}/place/$TOP.odb \
    $PNR_COMMAND scripts/check_floorplan.tcl > "$log/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "test check floorplan: $name MISSED: the check passed"
    failed=1
  elif ! grep -q "check floorplan: $expect" "$log/$name.log"; then
    echo "test check floorplan: $name MISSED: no '$expect' in $log/$name.log"
    failed=1
  else
    grep "check floorplan: $expect" "$log/$name.log" | head -1
  fi
done
exit $failed
