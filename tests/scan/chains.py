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


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: chains.py NETLIST [STITCH_LOG]")
    path = sys.argv[1]
    print(f"scan: reading {path}")
    instances, readers = read(path)
    flops = sum(1 for cell, _ in instances.values() if cell.startswith("sg13g2_sdfrbp"))
    lengths = []
    parities = []
    seen = set()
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
            seen.add(name)
            length += 1
            net = instances[name][1].get("Q", "")
        print(f"scan: chain {chain} holds {length} flops from adc_data[{chain}] to envdac_data[{chain}],"
              f" {inversions} inverters")
        lengths.append(length)
        parities.append(inversions % 2)
    print(f"scan: {sum(lengths)} of {flops} scan flops on the chains")
    if sum(lengths) != flops:
        sys.exit("scan: not every scan flop is on a chain")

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
