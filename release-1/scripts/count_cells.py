#!/usr/bin/env python3
"""Cell count and area by unit of a flat netlist."""
import collections
import os
import re
import sys

netlist = sys.argv[1]
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")


# read cell areas from the slow Liberty files
def areas(path):
    found = {}
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in found:
            found[cell] = float(match.group(1))
    return found


area = areas(f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

# count instances by the first two levels of their path
cells = collections.Counter()
cell_area = collections.Counter()
kinds = collections.Counter()
instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
for line in open(netlist):
    match = instance.match(line)
    if not match:
        continue
    master, name = match.group(1), match.group(2).lstrip("\\")
    if master.startswith(("sg13g2_IOPad", "RM_IHPSG13")):
        kinds[master.split("_")[1] if master.startswith("sg13g2") else "macro"] += 1
        continue
    parts = name.split(".")
    unit = ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else parts[0] if len(parts) > 1 else "top"
    if master in ("sg13g2_tiehi", "sg13g2_tielo") or master.startswith("sg13g2_buf"):
        kinds["buffers and ties"] += 1
    cells[unit] += 1
    cell_area[unit] += area.get(master, 0.0)

print(f"{'unit':<36} {'cells':>8} {'area um2':>12}")
for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"{unit:<36} {count:>8} {cell_area[unit]:>12.0f}")
print(f"{'total':<36} {sum(cells.values()):>8} {sum(cell_area.values()):>12.0f}")
for kind, count in sorted(kinds.items()):
    print(f"{kind:<36} {count:>8}")
