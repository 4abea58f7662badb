#!/bin/bash
# DEF comparison against damaged copies of a DEF
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 START.def SCRATCH_FOLDER" >&2
  exit 2
fi
start=$1
out=$2
compare="python3 $(dirname "$0")/def_compare.py"
cells_zero=added=0,removed=0,resized=0,moved=0
mkdir -p "$out"
test -s "$start" || { echo "test def compare: no DEF $start"; exit 1; }
failed=0

# Run one comparison that must end with the given exit code and, when it
# fails, name the given line.
expect() {
  local label=$1 status=$2 pattern=$3
  shift 3
  echo "test def compare: $label"
  $compare "$@" > "$out/$label.log" 2>&1
  local got=$?
  grep -E "^def compare: (cells|nets|special|expect)|ERROR" "$out/$label.log" | sed 's/^/  /'
  if [ $got -ne "$status" ]; then
    echo "test def compare: $label: exit $got, not $status, FAIL"
    failed=1
  elif [ -n "$pattern" ] && ! grep -qE "$pattern" "$out/$label.log"; then
    echo "test def compare: $label: no line '$pattern', FAIL"
    failed=1
  elif [ "$status" -eq 0 ]; then
    echo "test def compare: $label: PASS"
  else
    echo "test def compare: $label: FAIL as it must, PASS"
  fi
}

# pick a placed logic cell and the site width
site=$(awk '$1 == "ROW" { for (i = 1; i < NF; i++) if ($i == "STEP") { print $(i + 1); exit } }' "$start")
line=$(awk '/^COMPONENTS /{inside = 1} inside && $1 == "-" && $3 ~ /^sg13g2_.*_1$/ && $3 !~ /^sg13g2_(fill|decap)_/ \
  && / \+ PLACED \( / {print NR; exit}' "$start")
if [ -z "$site" ] || [ -z "$line" ]; then
  echo "test def compare: no row step or no placed logic cell in $start"
  exit 1
fi
cell=$(sed -n "${line}p" "$start" | awk '{print $2}')
master=$(sed -n "${line}p" "$start" | awk '{print $3}')
x=$(sed -n "${line}p" "$start" | sed -E 's/.*\+ PLACED \( ([0-9]+) .*/\1/')
echo "test def compare: $cell ($master) at x $x, site $site"

# move the cell by one site
sed "${line}s/+ PLACED ( $x /+ PLACED ( $((x + site)) /" "$start" > "$out/moved.def"
expect moved 1 "expect moved=0: .* 1, FAIL" "$start" "$out/moved.def" --expect $cells_zero

# give the cell the next drive strength
sed "${line}s/ $master / ${master%_1}_2 /" "$start" > "$out/resized.def"
expect resized 1 "expect resized=0: .* 1, FAIL" "$start" "$out/resized.def" --expect $cells_zero

# shift one wire's end by one site
wire=$(awk '/^NETS /{inside = 1} inside && $1 == "NEW" && $3 == "(" && $7 == "(" && $9 == "*" && $10 == ")" {print NR; exit}' "$start")
if [ -z "$wire" ]; then
  echo "test def compare: no horizontal wire in $start"
  exit 1
fi
awk -v target="$wire" -v site="$site" 'NR == target { $8 = $8 + site; print "      " $0; next } { print }' \
  "$start" > "$out/rewired.def"
expect rewired 1 "expect rerouted=0: .* 1, FAIL" "$start" "$out/rewired.def" --expect rerouted=0

# drop the NETS section
sed '/^NETS /,/^END NETS/d' "$start" > "$out/no_nets.def"
expect no_nets 2 "no NETS section" "$start" "$out/no_nets.def" --expect $cells_zero

# compare the DEF with itself
expect same 0 "" "$start" "$start" --expect "$cells_zero,filler_added=0,filler_removed=0,filler_resized=0,filler_moved=0,rerouted=0,special=0"

if [ $failed -ne 0 ]; then
  echo "test def compare: FAIL"
  exit 1
fi
echo "test def compare: PASS"
