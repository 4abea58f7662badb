#!/usr/bin/env python3
"""Damage a copy of a stitched netlist as a case file says"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains  # noqa: E402


def flop_of(instances, readers, chain, position):
    """Name of the flop at a position (from 1) along a chain."""
    net = instances[f"u_scan_in_gate_{chain}"][1]["X"]
    for _ in range(position):
        name, _ = chains.successor(net, instances, readers, chain)[0]
        net = instances[name][1]["Q"]
    return name


def reconnect(text, instance, pin, net):
    """Text with one pin of one instance moved to another net."""
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text).start()
    end = text.index(";", start)
    body, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".{pin}({net} )",
                          text[start:end], count=1)
    # add a pin that the netlist left out as open
    if count == 0:
        closing = body.rindex(")")
        body = body[:closing] + f",\n    .{pin}({net} )" + body[closing:]
    return text[:start] + body + text[end:]


def first_spare(instances, source):
    """Name of the first spare flop by name."""
    spares = sorted(name for name, (cell, _) in instances.items()
                    if chains.SCAN_FLOP.match(cell) and chains.bare(name).startswith(chains.SPARE_PREFIX))
    if not spares:
        sys.exit(f"scan: no spare flop in {source} to damage")
    return spares[0]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: damage.py CASE NETLIST OUTPUT")
    case, source, output = sys.argv[1:]
    instances, readers = chains.read(source)
    text = open(source).read()
    for line in open(case):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "cut":
            # scan input of a flop tied low: the chain is broken there
            chain, position = int(words[1]), int(words[2])
            name = flop_of(instances, readers, chain, position)
            text = reconnect(text, name, "SCD", "1'b0")
            print(f"scan: case {case}: scan input of {name}, flop {position} of chain {chain}, tied low")
        elif words[0] == "swap":
            # two chains' scan outputs exchanged at their muxes
            first, second = int(words[1]), int(words[2])
            nets = [instances[f"u_scan_out_mux_{chain}"][1]["A1"] for chain in (first, second)]
            text = reconnect(text, f"u_scan_out_mux_{first}", "A1", nets[1])
            text = reconnect(text, f"u_scan_out_mux_{second}", "A1", nets[0])
            print(f"scan: case {case}: scan outputs of chains {first} and {second} exchanged")
        elif words[0] == "untie":
            # a spare flop's pin moved onto the same pin's net of the first flop of chain 0
            pin = words[1]
            spare = first_spare(instances, source)
            flop = flop_of(instances, readers, 0, 1)
            net = instances[flop][1][pin]
            text = reconnect(text, spare, pin, net)
            print(f"scan: case {case}: {pin} of {chains.bare(spare)} moved onto {net}, {pin} of {flop}")
        elif words[0] == "join":
            # a spare flop put into a chain after a flop
            chain, position = int(words[1]), int(words[2])
            spare = first_spare(instances, source)
            before = flop_of(instances, readers, chain, position)
            after = flop_of(instances, readers, chain, position + 1)
            link = f"{chains.bare(spare)}_scan_link"
            text = reconnect(text, spare, "SCD", instances[before][1]["Q"])
            text = reconnect(text, spare, "Q", link)
            text = reconnect(text, after, "SCD", link)
            print(f"scan: case {case}: {chains.bare(spare)} put into chain {chain} after flop {position}")
        elif words[0] == "expect":
            # read by the make rule: which check must fail
            continue
        else:
            sys.exit(f"scan: unknown step '{line.strip()}' in {case}")
    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
