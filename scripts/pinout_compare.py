#!/usr/bin/env python3
"""Pads and pins of the final DEF against an earlier release's pinout"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinout  # noqa: E402

EPSILON = 1e-3
# side of the die that a pad cell's own bottom edge, its bond side, faces
FACING = {"N": "south", "FN": "south", "S": "north", "FS": "north",
          "W": "east", "FE": "east", "E": "west", "FW": "west"}
DIRECTION = {"in": "INPUT", "out": "OUTPUT", "supply": "INPUT", "ground": "INPUT"}
USE = {"in": "SIGNAL", "out": "SIGNAL", "supply": "POWER", "ground": "GROUND"}


def read_sizes(paths):
    """Cell sizes of the pad and bond pad LEF, in microns."""
    sizes = {}
    for path in paths:
        cell = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                cell = words[1]
            elif words[:1] == ["SIZE"] and cell:
                sizes[cell] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path):
    """Die area, pad ring components and top-level pins of a DEF, in microns."""
    units = 1000
    die = None
    ring = {}
    pins = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(int(value) / units for value in re.findall(r"-?\d+", line))
            elif re.match(r"^(COMPONENTS|PINS) ", line):
                section = line.split()[0]
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if section == "COMPONENTS":
                    match = re.match(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     " ".join(words))
                    if match and re.match(r"^(sg13g2_IOPad|sg13g2_Corner$|bondpad_)", match.group(2)):
                        name, cell, x, y, orient = match.groups()
                        ring[name] = [cell, int(x) / units, int(y) / units, orient]
                else:
                    pins[words[1]] = read_pin(words, units)
    if die is None:
        sys.exit(f"pinout compare: no DIEAREA in {path}: FAIL")
    return die, ring, pins


def read_pin(words, units):
    """Net, direction, use and ports (layer, box, point, orientation) of a PINS statement."""
    pin = {"net": None, "direction": None, "use": None, "ports": []}
    index = 2
    port = None
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT" or (word == "LAYER" and port is None):
            port = {"layer": None, "box": None, "place": None, "orient": None}
            pin["ports"].append(port)
        if word == "LAYER":
            numbers = [int(value) for value in words[index + 3:index + 5] + words[index + 7:index + 9]]
            port["layer"] = words[index + 1]
            port["box"] = tuple(value / units for value in numbers)
        elif word in ("FIXED", "PLACED"):
            port["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            port["orient"] = words[index + 5]
        index += 1
    return pin


def damage(ring, pins, case):
    """Move, swap, turn or change pads, or move a pin, as a case file says."""
    for line in open(case):
        words = line.split("#")[0].split()
        if not words:
            continue
        step = words[0]
        if step == "move":
            for name in (words[1], "IO_BOND_" + words[1]):
                ring[name][1] += float(words[2])
                ring[name][2] += float(words[3])
        elif step == "swap":
            for prefix in ("", "IO_BOND_"):
                first, second = ring[prefix + words[1]], ring[prefix + words[2]]
                first[1:], second[1:] = second[1:], first[1:]
        elif step == "padmove":
            ring[words[1]][1] += float(words[2])
            ring[words[1]][2] += float(words[3])
        elif step == "turn":
            ring[words[1]][3] = words[2]
        elif step == "cell":
            ring[words[1]][0] = words[2]
        elif step == "pin":
            for port in pins[words[1]]["ports"]:
                x, y = port["place"]
                port["place"] = (x + float(words[2]), y + float(words[3]))
        else:
            sys.exit(f"pinout compare: unknown step '{line.strip()}' in {case}")
        print(f"pinout compare: case {case}: {' '.join(words)}")


def box_of(component, sizes):
    """Box of a placed component, in microns."""
    cell, x, y, orient = component
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pad_faults(rows, ring, sizes):
    """Each pad cell against its bond pad: facing out on the bond pad's side,
    touching it and centred on it along the side."""
    faults = []
    for pin, row in sorted(rows.items()):
        side, name = row[1], row[2]
        pad = ring[name]
        bond = box_of(ring["IO_BOND_" + name], sizes)
        cell = box_of(pad, sizes)
        if FACING.get(pad[3]) != side:
            faults.append(f"pin {pin} {name}: orientation {pad[3]} faces {FACING.get(pad[3], 'no side')}, "
                          f"the pad stands on the {side} side")
        inner = {"south": (cell[1], bond[3]), "north": (cell[3], bond[1]),
                 "west": (cell[0], bond[2]), "east": (cell[2], bond[0])}[side]
        along = 0 if side in ("south", "north") else 1
        centres = ((cell[along] + cell[along + 2]) / 2, (bond[along] + bond[along + 2]) / 2)
        if abs(inner[0] - inner[1]) > EPSILON or abs(centres[0] - centres[1]) > EPSILON:
            faults.append(f"pin {pin} {name}: the pad cell at ({pad[1]:.3f}, {pad[2]:.3f}) is off its bond pad")
    return faults


def pin_faults(rows, pins):
    """Top-level pins against the table: one port on each bond pad of its
    signal, 70 um square and centred there, and no port elsewhere."""
    faults = []
    wanted = {}
    for pin, row in rows.items():
        wanted.setdefault(row[4], []).append((pin, float(row[8]), float(row[9]), row[5]))
    for signal, places in sorted(wanted.items()):
        found = pins.get(signal)
        if found is None:
            faults.append(f"pin {places[0][0]}: no top-level pin {signal} in the layout")
            continue
        direction = places[0][3]
        if found["net"] != signal or found["direction"] != DIRECTION[direction] or found["use"] != USE[direction]:
            faults.append(f"pin {signal}: net {found['net']}, {found['direction']}, {found['use']} in the layout, "
                          f"where the table has {direction}")
        ports = list(found["ports"])
        for pin, x, y, _ in sorted(places):
            match = [port for port in ports if port["place"] and abs(port["place"][0] - x) < EPSILON
                     and abs(port["place"][1] - y) < EPSILON]
            if not match:
                faults.append(f"pin {pin} {signal}: no port at the bond pad centre ({x:.1f}, {y:.1f})")
                continue
            port = match[0]
            ports.remove(port)
            half = pinout.BOND_PAD_UM / 2
            if any(abs(abs(value) - half) > EPSILON for value in port["box"]):
                faults.append(f"pin {pin} {signal}: port box {port['box']} is no {pinout.BOND_PAD_UM:.0f} um square"
                              " on its centre")
        for port in ports:
            faults.append(f"pin {signal}: a port at {port['place']} stands on no bond pad of {signal}")
    for signal in sorted(set(pins) - set(wanted)):
        faults.append(f"pin {signal}: in the layout, on no pad of the table")
    return faults


def exact_faults(layout, reference):
    """Pad ring and pins that differ from another release's DEF."""
    faults = []
    die, ring, pins = layout
    before_die, before_ring, before_pins = reference
    if die != before_die:
        faults.append(f"die area {die}, {before_die} before")
    for name in sorted(set(ring) | set(before_ring)):
        now, before = ring.get(name), before_ring.get(name)
        if now != before:
            faults.append(f"component {name}: {now or 'absent'} now, {before or 'absent'} before")
    for name in sorted(set(pins) | set(before_pins)):
        now, before = pins.get(name), before_pins.get(name)
        if now != before:
            faults.append(f"pin {name}: {now or 'absent'} now, {before or 'absent'} before")
    return faults


def main():
    parser = argparse.ArgumentParser(description="pads and pins of the final DEF against an earlier pinout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--record", required=True, help="pinout table of the earlier release")
    parser.add_argument("--lef", action="append", required=True, help="pad and bond pad LEF")
    parser.add_argument("--reference-def", help="final DEF of the earlier release, compared exactly")
    parser.add_argument("--damage", help="case file that changes pads or pins before the comparison")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    print(f"pinout compare: reading {arguments.def_file} against {arguments.record}")
    recorded = pinout.read_table(arguments.record)
    layout = read_layout(arguments.def_file)
    _, ring, pins = layout
    if arguments.damage:
        damage(ring, pins, arguments.damage)
    missing = sorted({component[0] for component in ring.values()} - set(sizes))
    if missing:
        sys.exit(f"pinout compare: no size of {' '.join(missing)} in the LEF: FAIL")

    # the table rows from the layout, by package pin
    side, components, nets = pinout.read_def(arguments.def_file)
    for name in components:
        components[name] = list(ring[name])
    rows = pinout.pad_rows(side, components, nets)

    faults = [f"table: {text.replace(' committed,', ' recorded,')}" for text in pinout.compare(rows, recorded)]
    faults += [f"pad: {text}" for text in pad_faults(rows, ring, sizes)]
    faults += [f"pin: {text}" for text in pin_faults(rows, pins)]
    print(f"pinout compare: {len(rows)} pads by package pin, {len(pins)} top-level pins with "
          f"{sum(len(pin['ports']) for pin in pins.values())} ports")
    if arguments.reference_def:
        print(f"pinout compare: pad ring and pins against {arguments.reference_def}")
        reference = read_layout(arguments.reference_def)
        faults += [f"exact: {text}" for text in exact_faults(layout, reference)]

    for text in faults:
        print(f"pinout compare: {text}")
    against = arguments.record + (f" and {arguments.reference_def}" if arguments.reference_def else "")
    if faults:
        print(f"pinout compare: {len(faults)} difference{'s' * (len(faults) > 1)} from {against}: FAIL")
        sys.exit(1)
    print(f"pinout compare: pad cells, sides, order, bond pad places, signals and pins equal to {against}: PASS")


if __name__ == "__main__":
    main()
