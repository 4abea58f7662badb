#!/usr/bin/env python3
"""Legal spare-flop splice, the source of the scan check's test inputs"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains  # noqa: E402
import damage  # noqa: E402


def find(instances, name):
    """Netlist name of an instance given without escapes."""
    for candidate in instances:
        if chains.plain(candidate) == chains.plain(name):
            return candidate
    sys.exit(f"scan: no instance {name} in the netlist")


def shares(instances, driving, first, second, core_reset):
    """Whether two flops share a clk_core leaf, a scan enable net and the core reset."""
    one, two = instances[first][1], instances[second][1]
    if one["CLK"] != two["CLK"] or one["SCE"] != two["SCE"]:
        return False
    root, inversions = chains.source(one["CLK"], instances, driving)
    if root is None or chains.CLOCK_PORT not in instances[root][1].values() or inversions % 2:
        return False
    return all(chains.source(pins["RESET_B"], instances, driving) == (core_reset, 0) for pins in (one, two))


def main():
    # The defaults splice spare group c02_r03 into chain 2 between two
    # register-file flops on one clk_core leaf near it, because the trip flag
    # is a register-file status bit and chain 5 already holds one flop more.
    parser = argparse.ArgumentParser(description="Legal spare-flop splice for the scan check's tests")
    parser.add_argument("netlist", metavar="NETLIST")
    parser.add_argument("record", metavar="STITCH_LOG")
    parser.add_argument("output", metavar="OUTPUT_DIR")
    parser.add_argument("--spare", default="spare_c02_r03_flop")
    parser.add_argument("--gate", default="spare_c02_r03_or2",
                        help="spare OR gate that sets and holds the flag")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--after", default="u_core.u_reg_file.sample_count[22]$_DFFE_PN0P_",
                        help="chain flop to splice after; the first fitting pair when empty")
    parser.add_argument("--fault", default="u_core.u_output_control.u_pin_sync.q[1]$_DFF_PN0_",
                        help="flop whose output sets the flag")
    args = parser.parse_args()

    print(f"scan: splice: reading {args.netlist}")
    instances, readers = chains.read(args.netlist)
    driving = chains.drivers(instances)
    orders, _, _ = chains.walk(instances, readers, args.netlist)
    order = orders[args.chain]
    resets = [name for name in instances if chains.CORE_RESET.match(chains.bare(name))]
    if len(resets) != 1:
        sys.exit(f"scan: splice: {len(resets)} core reset synchronizer flops in {args.netlist}")
    spare = find(instances, args.spare)
    gate = find(instances, args.gate)
    fault = find(instances, args.fault)

    # pick the neighbours
    if args.after:
        previous = find(instances, args.after)
        if previous not in order[:-1]:
            sys.exit(f"scan: splice: {args.after} is not followed by a flop on chain {args.chain}")
        position = order.index(previous)
        if not shares(instances, driving, previous, order[position + 1], resets[0]):
            sys.exit(f"scan: splice: {args.after} and its successor share no clk_core leaf, scan enable and core reset")
    else:
        fitting = [index for index in range(len(order) - 1)
                   if shares(instances, driving, order[index], order[index + 1], resets[0])]
        if not fitting:
            sys.exit(f"scan: splice: no pair on chain {args.chain} shares a leaf, scan enable and core reset")
        position = fitting[0]
        previous = order[position]
    following = order[position + 1]
    theirs = instances[previous][1]
    link = instances[following][1]["SCD"]
    print(f"scan: splice: {chains.bare(spare)} into chain {args.chain} after {chains.bare(previous)}"
          f" before {chains.bare(following)} on {theirs['CLK']}")

    # rewire the flop, the gate and the next flop's scan input
    text = open(args.netlist).read()
    connections = {"CLK": theirs["CLK"], "RESET_B": theirs["RESET_B"], "SCE": theirs["SCE"],
                   "SCD": link, "D": "eco_trip_next", "Q": "eco_trip"}
    for pin, net in connections.items():
        text = damage.reconnect(text, spare, pin, net)
    gate_connections = {"A": instances[fault][1]["Q"], "B": "eco_trip", "X": "eco_trip_next"}
    for pin, net in gate_connections.items():
        text = damage.reconnect(text, gate, pin, net)
    text = damage.reconnect(text, following, "SCD", "eco_trip")
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + "\n wire eco_trip;\n wire eco_trip_next;" + text[first_wire:]

    # write the netlist, the list and the record
    os.makedirs(args.output, exist_ok=True)
    source = os.path.abspath(args.netlist)
    netlist = os.path.join(args.output, "argentite_chip.v")
    with open(netlist, "w") as handle:
        handle.write(f"// Written by tests/scan/splice.py from {source}\n")
        handle.write(text)
    used = os.path.join(args.output, "used_spares.txt")
    with open(used, "w") as handle:
        handle.write(f"# Written by tests/scan/splice.py from {source}\n")
        for name, cell, function, pins in ((spare, "sg13g2_sdfrbpq_1", "trip_flag", connections),
                                           (gate, "sg13g2_or2_1", "fault_held", gate_connections)):
            words = " ".join(f"{pin}={chains.plain(net)}" for pin, net in pins.items())
            handle.write(f"{chains.bare(name)} {cell} {function} {words}\n")
    record = os.path.join(args.output, "scan_record.txt")
    stitched = [line.strip() for line in open(args.record) if line.startswith("scan stitch: chain")]
    if len(stitched) != chains.CHAINS:
        sys.exit(f"scan: splice: {len(stitched)} chain lines in {args.record}")
    with open(record, "w") as handle:
        handle.write(f"# Written by tests/scan/splice.py from {os.path.abspath(args.record)}\n")
        for line in stitched:
            match = re.match(r"scan stitch: chain (\d+), (\d+) flops", line)
            if int(match.group(1)) == args.chain:
                line = line.replace(match.group(0), f"scan stitch: chain {args.chain}, {int(match.group(2)) + 1} flops")
            handle.write(line + "\n")
        handle.write(f"scan eco: {chains.bare(spare)} joins chain {args.chain} after {chains.bare(previous)}"
                     f" before {chains.bare(following)}\n")
    print(f"scan: splice: wrote {netlist}, {used} and {record}")


if __name__ == "__main__":
    main()
