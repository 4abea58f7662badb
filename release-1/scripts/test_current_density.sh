#!/bin/bash
# Current density check on a small grid: the good case passes, the bad one fails
set -uo pipefail

cases=tests/cases/current_density
lef=${TECH_LEF:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
echo "test current density: good case"
if ! python3 scripts/current_density.py --lef "$lef" --def $cases/grid.def $cases/good/VDD.current.csv; then
  echo "test current density: MISSED: the good case failed"
  exit 1
fi
echo "test current density: bad case, Metal1 rail over its limit"
output=$(python3 scripts/current_density.py --lef "$lef" --def $cases/grid.def $cases/bad/VDD.current.csv)
status=$?
echo "$output"
if [ $status -eq 0 ] || ! grep -q "VDD Metal1 .* FAIL" <<< "$output"; then
  echo "test current density: MISSED: the rail over its limit passed"
  exit 1
fi
echo "test current density: pass"
