#!/usr/bin/env python3
"""Counterexample of a failed proof, from the checker's report and trace."""
import json
import os
import subprocess
import sys

settings = json.load(open(sys.argv[1]))
report = json.load(open(sys.argv[2]))
trace = sys.argv[3]
table = os.path.splitext(trace)[0] + "-inputs.txt"

# The trace holds the inputs of every tick up to the one where an output
# differs. Other nets in it lie outside the counterexample and are not shown.
print(f"  {report.get('why', 'no reason given')}")
if not os.path.exists(trace):
    sys.exit(f"  no trace in {trace}")
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "proofs", "trace.py")
with open(table, "w") as out:
    subprocess.run([sys.executable, script, trace] + settings["inputs"], stdout=out, check=True)
rows = open(table).read().splitlines()
print(f"  inputs of the counterexample in {table}, its last ticks:")
for row in rows[:1] + rows[-6:]:
    print(f"    {row}")
