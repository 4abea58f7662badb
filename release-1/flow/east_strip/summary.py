#!/usr/bin/env python3
"""East strip window table from sweep.sh output."""
import collections
import sys

CHECKS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")

slack = collections.defaultdict(dict)
for line in open(sys.argv[1]):
    words = line.split()
    if not words or words[0] != "WINDOW":
        continue
    corner, chain = words[1].split("_")[0], words[2]
    values = dict(zip(words[3::2], words[4::2]))
    for check in CHECKS:
        slack[chain][(values["wire"], corner, check)] = float(values[check])

print(f"{'chain':<24} {'wire pF':>8} {'worst ns':>9}  binding")
for chain, table in slack.items():
    for wire in sorted({key[0] for key in table}):
        items = {key[1:]: value for key, value in table.items() if key[0] == wire}
        if len(items) != 2 * len(CHECKS):
            sys.exit(f"east strip: {chain} at {wire} pF lacks a corner")
        (corner, check), worst = min(items.items(), key=lambda item: item[1])
        print(f"{chain:<24} {wire:>8} {worst:>9.3f}  {check} {corner}")
