#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import re
import sys

CHAINS = 6
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
# cells that repair may put on a scan connection
PASSING = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTING = re.compile(r"^sg13g2_inv_")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
# spare flops: each pin on the tie output that holds it inactive
SPARE_PREFIX = "spare_"
SPARE_TIES = {"CLK": ("sg13g2_tielo", "L_LO"), "SCE": ("sg13g2_tielo", "L_LO"),
              "SCD": ("sg13g2_tielo", "L_LO"), "D": ("sg13g2_tielo", "L_LO"),
              "RESET_B": ("sg13g2_tiehi", "L_HI")}


def read(path):
    """Instances as name -> (cell, {pin: net}), and readers of each net."""
    instances = {}
    readers = {}
    text = open(path).read()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name.strip()] = (cell, connections)
        for pin, net in connections.items():
            if pin in ("SCD", "A", "A1") and net:
                readers.setdefault(net, []).append((name.strip(), pin))
    return instances, readers


def successor(net, instances, readers, chain):
    """Next scan flop, or the output mux, reached from a net through buffers
    and inverters, with the number of inverters passed."""
    frontier = [(net, 0)]
    for _ in range(8):
        found = []
        following = []
        for current, inversions in frontier:
            for name, pin in readers.get(current, []):
                cell, connections = instances[name]
                if pin == "SCD":
                    found.append((name, inversions))
                elif pin == "A1" and name == f"u_scan_out_mux_{chain}":
                    found.append((name, inversions))
                elif pin == "A" and PASSING.match(cell):
                    following.append((connections.get("X", ""), inversions))
                elif pin == "A" and INVERTING.match(cell):
                    following.append((connections.get("Y", ""), inversions + 1))
        if found:
            return found
        frontier = [(net, inversions) for net, inversions in following if net]
    return []


def bare(name):
    """Instance name without the escape of the netlist."""
    return name.lstrip("\\")


def tie_outputs(instances):
    """Nets on a tie cell's output as net -> (instance, cell, pin)."""
    ties = {}
    for name, (cell, connections) in instances.items():
        for wanted_cell, pin in SPARE_TIES.values():
            if cell == wanted_cell and connections.get(pin):
                ties[connections[pin]] = (name, cell, pin)
    return ties


def pin_counts(instances):
    """Number of instance pins on each net."""
    counts = {}
    for _, connections in instances.values():
        for net in connections.values():
            if net:
                counts[net] = counts.get(net, 0) + 1
    return counts


def spare_faults(name, instances, ties, counts):
    """Faults of one spare flop's connections, and the ties that hold its pins."""
    connections = instances[name][1]
    faults = []
    holders = {}
    for pin, (cell, output) in SPARE_TIES.items():
        net = connections.get(pin, "")
        tie = ties.get(net)
        if tie is None or tie[1] != cell:
            faults.append(f"scan: spare flop {bare(name)}: {pin} on {net or 'nothing'}, not on a {cell} {output}")
        else:
            holders.setdefault(bare(tie[0]), []).append(pin)
    output = connections.get("Q", "")
    if output and counts.get(output, 0) > 1:
        faults.append(f"scan: spare flop {bare(name)}: Q on {output}, which reaches other pins")
    return faults, ", ".join(f"{' '.join(pins)} on {tie}" for tie, pins in holders.items())


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: chains.py NETLIST [STITCH_LOG]")
    path = sys.argv[1]
    print(f"scan: reading {path}")
    instances, readers = read(path)
    flops = sorted(name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell))
    spares = [name for name in flops if bare(name).startswith(SPARE_PREFIX)]
    lengths = []
    parities = []
    seen = {}
    for chain in range(CHAINS):
        gate = f"u_scan_in_gate_{chain}"
        if gate not in instances:
            sys.exit(f"scan: no {gate} in {path}")
        net = instances[gate][1].get("X", "")
        length = 0
        inversions = 0
        while True:
            found = successor(net, instances, readers, chain)
            if len(found) != 1:
                sys.exit(f"scan: chain {chain} breaks after {length} flops: {len(found)} scan successors of {net}")
            name, passed = found[0]
            inversions += passed
            if name == f"u_scan_out_mux_{chain}":
                break
            if name in seen:
                sys.exit(f"scan: chain {chain} runs into {name} a second time")
            seen[name] = chain
            length += 1
            net = instances[name][1].get("Q", "")
        print(f"scan: chain {chain} holds {length} flops from adc_data[{chain}] to envdac_data[{chain}],"
              f" {inversions} inverters")
        lengths.append(length)
        parities.append(inversions % 2)

    # spare flops: on no chain, every input on a tie
    ties = tie_outputs(instances)
    counts = pin_counts(instances)
    faults = []
    for name in spares:
        if name in seen:
            faults.append(f"scan: spare flop {bare(name)} is on chain {seen[name]}")
        found, holders = spare_faults(name, instances, ties, counts)
        faults += found
        print(f"scan: spare {bare(name)} {instances[name][0]}, {holders or 'no pin tied'}")
    print(f"scan: {len(spares)} spare flops ({SPARE_PREFIX}*)")
    print(f"scan: {sum(lengths)} flops on the chains and {len(spares)} spare flops of {len(flops)} scan flops")
    if faults:
        sys.exit("\n".join(faults))
    if sum(lengths) + len(spares) != len(flops):
        sys.exit("scan: not every scan flop is on a chain or spare")

    # the stitching step's own record must agree
    if len(sys.argv) == 3:
        stitched = [int(count) for count in re.findall(r"scan stitch: chain \d+, (\d+) flops", open(sys.argv[2]).read())]
        print(f"scan: {sys.argv[2]} records chains of {', '.join(str(count) for count in stitched)} flops")
        if stitched != lengths:
            sys.exit("scan: the chains differ from the stitching record")
    print(" ".join(f"+length{chain}={length} +invert{chain}={parity}"
                   for chain, (length, parity) in enumerate(zip(lengths, parities))))


if __name__ == "__main__":
    main()
