#!/bin/bash
# Removal proof of one unit
# usage: eqcheck_proof.sh proof|case NAME
set -u

kind=$1
name=$2
: "${GATESYN:=gatesyn}" "${EQCHECK:=eqcheck}" "${PYTHON:=python3}"
: "${PROOF_DIR:=build/proofs}" "${PROOF_THREADS:=4}"
: "${PROOF_LIB:?the cell library of the proofs}"

# The checker refuses a path through a symbolic link, and build/ is one.
mkdir -p "$PROOF_DIR"
out=$(realpath "$PROOF_DIR")/$name
rm -rf "$out"
mkdir -p "$out/in"

# sources before and after
if [ "$kind" = case ]; then
  $PYTHON tests/proofs/prepare.py "$name" "$out" --case || exit 1
else
  $PYTHON tests/proofs/prepare.py "$name" "$out" || exit 1
fi
top=$($PYTHON -c "import json,sys; print(json.load(open(sys.argv[1]))['top'])" "$out/proof.json")

# reference of each side, netlist of the after side
echo "proof $name: references and netlist of $top"
for side in before after; do
  $GATESYN ref --top "$top" --lib "$PROOF_LIB" --threads "$PROOF_THREADS" \
    -o "$out/in/$side.v" -f "$out/$side.f" > "$out/$side-reference.log" 2>&1 \
    || { tail -20 "$out/$side-reference.log"; echo "proof $name: FAIL, no reference of $side"; exit 1; }
done
$GATESYN --top "$top" --lib "$PROOF_LIB" --threads "$PROOF_THREADS" --same-polarity \
  --stages "$out/in/stages" -o "$out/in/netlist.v" -f "$out/after.f" > "$out/synthesis.log" 2>&1 \
  || { tail -20 "$out/synthesis.log"; echo "proof $name: FAIL, no netlist"; exit 1; }

# check one job, print its verdict and, for a difference, the counterexample
# $1: job name, $2: golden
check() {
  local job=$1 golden=$2 start end status
  $PYTHON tools/eqcheck_proof_job.py "$out/proof.json" "$golden" "$PROOF_LIB" "$job" > "$out/$job.yaml"
  start=$(date +%s.%N)
  (cd "$out" && $EQCHECK --config "$job.yaml" > "$job.out" 2>&1)
  status=$?
  end=$(date +%s.%N)
  printf 'proof %s: job %s exit %d after %.1f s: %s\n' "$name" "$job" "$status" \
    "$(awk -v from="$start" -v to="$end" 'BEGIN { print to - from }')" "$(grep -o 'Verdict: .*' "$out/$job.out" | tail -1)"
  if [ "$status" = 1 ]; then
    $PYTHON tools/eqcheck_proof_trace.py "$out/proof.json" "$out/$job-report.json" "$out/$job.vcd"
  fi
  return "$status"
}

# before against the netlist of after; then after against the same netlist,
# so that the synthesis step is no link of the claim
check proof in/before.v
proof=$?
if [ "$kind" = case ]; then
  if [ "$proof" = 1 ]; then
    echo "case $name: PASS, the proof found the difference"
    exit 0
  fi
  echo "case $name: FAIL, the proof ended with exit $proof where a difference was due"
  exit 1
fi
check link in/after.v
link=$?
if [ "$proof" = 0 ] && [ "$link" = 0 ]; then
  echo "proof $name: PASS, EQUIVALENT"
  exit 0
fi
[ "$proof" = 2 ] && echo "proof $name: undecided within its budget"
echo "proof $name: FAIL"
exit 1
