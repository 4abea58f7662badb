#!/usr/bin/env python3
"""Spare cells of the final DEF"""

import re
import sys

# cell of each spare kind
KINDS = {
    "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1",
    "and2": "sg13g2_and2_1", "or2": "sg13g2_or2_1", "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1",
    "aoi21": "sg13g2_a21oi_1", "buf": "sg13g2_buf_1", "flop": "sg13g2_sdfrbpq_1",
    "tielo0": "sg13g2_tielo", "tielo1": "sg13g2_tielo", "tielo2": "sg13g2_tielo", "tiehi": "sg13g2_tiehi",
}
# group: grid column and row (c03_r05), or a group added later (e01)
SPARE = re.compile(r"^spare_(\w+)_([a-z]+\d*)$")


def unescape(name):
    """DEF name with its escapes removed."""
    return re.sub(r"\\(.)", r"\1", name)


def statements(path, sections):
    """Statements of the named DEF sections, as (section, text), read line
    by line so that a large DEF never sits in memory whole."""
    section = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                elif words[0] == "UNITS":
                    yield "UNITS", line
                continue
            if words[0] == "END":
                section = None
                lines = []
                continue
            lines.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(lines)
                lines = []


def placement(text):
    """Name, cell, x, y and orientation of a component statement, in DEF units."""
    words = text.split()
    name, cell = unescape(words[1]), words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return name, cell, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return name, cell, None, None, None


def units(text):
    """Database units per micron of the UNITS statement."""
    return int(text.split()[3])


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_list.py DEF")
    path = sys.argv[1]
    print(f"spare list: reading {path}", file=sys.stderr)

    # collect the spare components
    scale = 1000
    spares = []
    faults = []
    for section, text in statements(path, ("COMPONENTS",)):
        if section == "UNITS":
            scale = units(text)
            continue
        if not text.lstrip().startswith("- spare_"):
            continue
        name, cell, x, y, orient = placement(text)
        match = SPARE.match(name)
        if not match or match.group(2) not in KINDS:
            faults.append(f"spare list: {name} is no spare_<group>_<kind> name")
            continue
        group, kind = match.groups()
        if cell != KINDS[kind]:
            faults.append(f"spare list: {name} is a {cell}, not a {KINDS[kind]}")
        if x is None:
            faults.append(f"spare list: {name} is not placed")
            continue
        spares.append((group, kind, name, cell, x / scale, y / scale, orient))
    if not spares:
        sys.exit(f"spare list: no spare cells (spare_*) in {path}: FAIL")

    # every group holds each kind once
    groups = {}
    for group, kind, *_ in spares:
        groups.setdefault(group, []).append(kind)
    for group, kinds in sorted(groups.items()):
        if sorted(kinds) != sorted(KINDS):
            faults.append(f"spare list: group {group} holds {' '.join(sorted(kinds))}")
    if faults:
        shown = faults[:20] + [f"spare list: {len(faults) - 20} faults more"] * (len(faults) > 20)
        sys.exit("\n".join(shown + ["spare list: FAIL"]))
    print(f"spare list: {len(spares)} spare cells in {len(groups)} groups", file=sys.stderr)

    flops = sum(1 for spare in spares if spare[1] == "flop")
    print(f"# spare cells of {path}, written by scripts/spare_list.py")
    print(f"# {len(spares)} cells in {len(groups)} groups of {len(KINDS)}, {flops} flops, all free")
    print("# instance cell x_um y_um orient group")
    for group, kind, name, cell, x, y, orient in sorted(spares):
        print(f"{name} {cell} {x:.2f} {y:.2f} {orient} {group}")


if __name__ == "__main__":
    main()
