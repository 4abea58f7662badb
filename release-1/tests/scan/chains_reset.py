#!/usr/bin/env python3
"""Scan chains of a stitched netlist, spliced flops reset by domain"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains  # noqa: E402

# A change whose spliced flops reset from the feedback domain as well as
# the core records each one's reset net and synchronizer. Such a flop must
# sit on exactly that net, which must trace without inversion to that
# synchronizer (through its bypass in test mode); its clock and scan
# enable follow the neighbours' as for any spliced flop.
RESET_LINE = re.compile(r"^scan reset: (\S+) on (\S+) from (\S+)\s*$")
SYNCHRONIZER = re.compile(r"^u_core\.u_clock_control\.u_\w+_reset\.held(\$|$)")


def read_resets(path):
    """Reset lines of a chain record as flop -> (net, synchronizer)."""
    resets = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line.startswith("scan reset"):
            continue
        match = RESET_LINE.match(line)
        if not match:
            sys.exit(f"scan: {path} line {number}: cannot parse '{line}'")
        name = chains.plain(match.group(1))
        if name in resets:
            sys.exit(f"scan: {path} line {number}: {name} has a second reset line")
        if not SYNCHRONIZER.match(chains.plain(match.group(3))):
            sys.exit(f"scan: {path} line {number}: {match.group(3)} is not a reset synchronizer")
        resets[name] = (chains.plain(match.group(2)), chains.plain(match.group(3)))
    return resets


def splice_faults(name, splice, orders, instances, driving, core_reset):
    """Faults of a used spare flop's place and pins; the reset follows the
    record's line where it has one."""
    recorded = RESETS.get(chains.plain(name))
    if recorded is None:
        return SPLICE_FAULTS(name, splice, orders, instances, driving, core_reset)
    net, synchronizer = recorded
    label = f"scan: spare flop {chains.bare(name)}"
    pins = instances[name][1]
    reset = pins.get("RESET_B", "")
    faults = []
    if chains.plain(reset) != net:
        faults.append(f"{label}: RESET_B on {reset or 'nothing'}, recorded on {net}")
    found = chains.source(reset, instances, driving)
    if found[0] is None or chains.plain(found[0]) != synchronizer or found[1] % 2:
        faults.append(f"{label}: RESET_B traces to {chains.described(found)}, recorded from {synchronizer}")

    # the core reset's own rules stand for everything else
    others = [fault for fault in SPLICE_FAULTS(name, splice, orders, instances, driving, found[0] or core_reset)
              if "RESET_B" not in fault]
    return others + faults


def main():
    global RESETS, SPLICE_FAULTS
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("netlist")
    parser.add_argument("record", nargs="?")
    parser.add_argument("--used")
    args, _ = parser.parse_known_args()
    RESETS = read_resets(args.record) if args.used and args.record else {}
    if RESETS:
        print(f"scan: {args.record} records the reset of {len(RESETS)} spliced flops")
    SPLICE_FAULTS = chains.splice_faults
    chains.splice_faults = splice_faults
    chains.main()


RESETS = {}
SPLICE_FAULTS = None

if __name__ == "__main__":
    main()
