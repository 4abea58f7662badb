#!/usr/bin/env python3
"""Worst setup slack by unit from an endpoint report."""
import re
import sys

worst = {}
line_format = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)")
for line in open(sys.argv[1]):
    match = line_format.match(line)
    if not match:
        continue
    endpoint, slack = match.group(1), float(match.group(4))
    parts = endpoint.split(".")
    unit = ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else endpoint.split("/")[0]
    if unit not in worst or slack < worst[unit][0]:
        worst[unit] = (slack, endpoint)

if not worst:
    sys.exit(f"slack by unit: no endpoints read from {sys.argv[1]}")
print(f"{'unit':<32} {'worst ns':>9}  endpoint")
for unit, (slack, endpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
    print(f"{unit:<32} {slack:>9.2f}  {endpoint}")
