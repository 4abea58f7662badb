#!/bin/bash
# Mask comparison against changed copies of a GDS: each case must end as it says
set -uo pipefail

gds=$1
scratch=$2
mkdir -p "$scratch"

# Make the copies: one Metal3 shape of the top cell moved by 1 um, one
# Activ fill square moved by 1 um, and the file cut short.
python3 - "$gds" "$scratch" <<'EOF' || { echo "test masks: cannot make the copies of $gds"; exit 1; }
import sys

import klayout.db as db

source, scratch = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
step = db.Trans(db.Vector(round(1 / layout.dbu), 0))
save = db.SaveLayoutOptions()
save.write_context_info = False

# Move the top cell's first Metal3 shape, write the copy, move it back.
metal3 = layout.layer(30, 0)
shape = next(iter(top.shapes(metal3).each()))
print(f"test masks: metal3 case: top cell's Metal3 shape {shape} moved by 1 um")
shape.transform(step)
layout.write(f"{scratch}/metal3_moved.gds", save)
shape.transform(step.inverted())

# Move one Activ fill square; the chip's sit in fill cells, so first
# flatten one instance of such a cell into the top cell.
activ = layout.layer(1, 22)
if top.shapes(activ).is_empty():
    instance = next(instance for instance in top.each_inst() if not instance.cell.bbox(activ).empty())
    print(f"test masks: activ case: instance of {instance.cell.name} flattened into the top cell")
    instance.flatten()
shape = next(iter(top.shapes(activ).each()))
print(f"test masks: activ case: Activ fill square {shape} moved by 1 um")
shape.transform(step)
layout.write(f"{scratch}/activ_moved.gds", save)
EOF
head -c 100000 "$gds" > "$scratch/cut_short.gds"

# Compare the file with each copy and with itself, all at once.
compare() {
  ${KLAYOUT:-klayout} -b -r scripts/mask_compare.py -rd before="$gds" -rd after="$2" -rd report="$scratch/$1.txt" \
    > "$scratch/$1.log" 2>&1
  echo $? > "$scratch/$1.status"
}
echo "test masks: comparing $gds with 4 cases, logs in $scratch"
compare metal3 "$scratch/metal3_moved.gds" &
compare activ "$scratch/activ_moved.gds" &
compare self "$gds" &
compare cut_short "$scratch/cut_short.gds" &
wait

# Check a case's ending: name, "pass" or "fail", a line its report must hold, what it is.
failed=0
check() {
  local got=passed
  [ "$(cat "$scratch/$1.status")" -eq 0 ] || got=FAIL
  if [ "$2" = pass ] && [ $got = passed ] && grep -qsx "$3" "$scratch/$1.txt"; then
    echo "test masks: $4: passed as it must, with '$3', PASS"
  elif [ "$2" = fail ] && [ $got = FAIL ] && grep -qsx "$3" "$scratch/$1.txt"; then
    echo "test masks: $4: FAIL as it must, with '$3', PASS"
  else
    echo "test masks: $4: $got, without '$3' in $scratch/$1.txt, FAIL"
    failed=1
  fi
}
check metal3 pass "differing layers: Metal3.drawing 30/0" "Metal3 shape moved"
check activ fail "masks: FAIL: base layer Activ.filler 1/22 differs" "Activ fill square moved"
check self pass "differing layers: none" "file against itself"
check cut_short fail "masks: FAIL: cannot read after .*" "file cut short"
exit $failed
