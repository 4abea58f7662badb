#!/usr/bin/env python3
"""Scan chain order of a stitched netlist"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
import chains  # noqa: E402

FLOP = re.compile(r"^sg13g2_s?df")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_order.py NETLIST")
    path = sys.argv[1]
    print(f"# chain order of {path}, written by scripts/scan_order.py", flush=True)
    instances, readers = chains.read(path)

    # walk each chain from its scan-in gate to its scan-out mux
    order = []
    on_chain = set()
    for chain in range(chains.CHAINS):
        gate = f"u_scan_in_gate_{chain}"
        if gate not in instances:
            sys.exit(f"scan order: no {gate} in {path}")
        net = instances[gate][1].get("X", "")
        members = []
        inversions = 0
        while True:
            found = chains.successor(net, instances, readers, chain)
            if len(found) != 1:
                sys.exit(f"scan order: chain {chain} breaks after {len(members)} flops at {net}")
            name, passed = found[0]
            inversions += passed
            if name == f"u_scan_out_mux_{chain}":
                break
            if name in on_chain:
                sys.exit(f"scan order: chain {chain} runs into {name} a second time")
            on_chain.add(name)
            members.append((name, inversions))
            net = instances[name][1].get("Q", "")
        order.append((members, inversions))
        print(f"# chain {chain}: {len(members)} flops, adc_data[{chain}] to envdac_data[{chain}], "
              f"{inversions} inverters, first {members[0][0]}, last {members[-1][0]}", flush=True)

    # flops that no chain reaches
    off_chain = sorted(name for name, (cell, _) in instances.items() if FLOP.match(cell) and name not in on_chain)
    print(f"# {len(off_chain)} flops on no chain")
    for name in off_chain:
        print(f"# no chain: {name} {instances[name][0]}")

    # one line per flop: chain, position from scan in (1 first), inverted, name
    print("# chain position inverted instance")
    for chain, (members, _) in enumerate(order):
        for position, (name, inversions) in enumerate(members, 1):
            print(f"{chain} {position} {inversions % 2} {name}")


if __name__ == "__main__":
    main()
