#!/usr/bin/env python3
"""Netlist patch of the revision register for the ECO"""

import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
BUFFER = re.compile(r"^sg13g2_buf_")
NEW_LOGIC = ("u_core.u_reg_file.u_revision_read.", "u_core.u_reg_file.u_revision_ties.")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read(path):
    """Instances as name -> (cell, {pin: net}), and the driver of each net."""
    instances = {}
    drivers = {}
    readers = {}
    text = open(path).read()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = unescape(name)
        connections = {pin: unescape(net) for pin, net in PIN.findall(pins) if net.strip()}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                readers.setdefault(net, []).append((name, pin))
    return instances, drivers, readers


def register(name):
    """Register name without the synthesis suffix."""
    return name.split("$")[0]


def source(net, instances, drivers):
    """Register whose Q reaches a net through buffers alone."""
    for _ in range(10):
        if net not in drivers:
            return None
        name, pin = drivers[net]
        cell, connections = instances[name]
        if pin == "Q" and "dfrbp" in cell:
            return register(name)
        if not BUFFER.match(cell):
            return None
        net = connections["A"]
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_patch.py SYNTH_NETLIST")
    instances, drivers, readers = read(sys.argv[1])
    new = {name: value for name, value in instances.items() if name.startswith(NEW_LOGIC)}
    if not new:
        sys.exit("eco patch: no revision cells in the netlist")
    internal = {net for name, (_, connections) in new.items() for pin, net in connections.items() if pin in OUTPUTS}

    # name the revision bits and the word's new inputs as the RTL does
    names = {}
    for name, (cell, connections) in new.items():
        bit = re.search(r"g_bit\[(\d+)\]", name)
        for pin, net in connections.items():
            if pin in OUTPUTS and bit:
                names[net] = f"u_core.u_reg_file.revision[{bit.group(1)}]"
            elif pin in OUTPUTS and net.startswith(NEW_LOGIC):
                names[net] = net

    # the registers that the new cells feed, and what fed them before
    feeds = {}
    for name, (cell, connections) in sorted(new.items()):
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                continue
            for reader, reader_pin in readers.get(net, []):
                if reader in new:
                    continue
                reader_cell = instances[reader][0]
                if "dfrbp" not in reader_cell or reader_pin != "D":
                    sys.exit(f"eco patch: {name} drives {reader}/{reader_pin}, not a register input")
                feeds[name] = register(reader)

    print("# Revision register patch: cells of the new synthesis and where their pins go.")
    print(f"# Written by scripts/eco_patch.py from {sys.argv[1]}.")
    print("# cell NAME MASTER | pin NAME PIN new NET | pin NAME PIN q REGISTER | pin NAME PIN d REGISTER")
    print("# | out NAME PIN REGISTER (the pin drives the register's D)")
    for name, (cell, connections) in sorted(new.items()):
        print(f"cell {name} {cell}")
    for name, (cell, connections) in sorted(new.items()):
        for pin, net in sorted(connections.items()):
            if pin in OUTPUTS:
                if name in feeds:
                    print(f"out {name} {pin} {feeds[name]}")
                else:
                    print(f"pin {name} {pin} new {names[net]}")
            elif net in internal:
                print(f"pin {name} {pin} new {names[net]}")
            elif source(net, instances, drivers):
                print(f"pin {name} {pin} q {source(net, instances, drivers)}")
            elif name in feeds:
                # the word's input before the change
                print(f"pin {name} {pin} d {feeds[name]}")
            else:
                sys.exit(f"eco patch: {name}/{pin} reads {net}, which no register drives through buffers")


if __name__ == "__main__":
    main()
