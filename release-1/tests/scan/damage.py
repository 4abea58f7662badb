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


def first_spare(instances, source, used=None, kind="flop"):
    """Name of the first spare flop, or spare cell of a kind, by name that
    the used-spare list leaves unused."""
    spares = sorted(name for name in instances
                    if chains.bare(name).startswith(chains.SPARE_PREFIX) and chains.bare(name).endswith(f"_{kind}")
                    and (kind != "flop" or chains.SCAN_FLOP.match(instances[name][0]))
                    and chains.plain(name) not in (used or {}))
    if not spares:
        sys.exit(f"scan: no unused spare {kind} in {source} to damage")
    return spares[0]


def first_listed(instances, used, case):
    """Name of the first spare flop in the used-spare list."""
    for name, (cell, _, _, _) in (used or {}).items():
        if chains.SCAN_FLOP.match(cell):
            return next(candidate for candidate in instances if chains.plain(candidate) == name)
    sys.exit(f"scan: case {case} needs a used-spare list with a spare flop")


def relist(text, name, pin, net):
    """Used-spare list text with one pin of one line moved to another net."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split("#")[0].split()
        if words and chains.plain(words[0]) == name:
            lines[index] = re.sub(r"(\s)" + pin + r"=\S+",
                                  lambda match: f"{match.group(1)}{pin}={chains.plain(net)}", line)
    return "".join(lines)


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit("usage: damage.py CASE NETLIST OUTPUT [USED_SPARES USED_OUTPUT]")
    case, source, output = sys.argv[1:4]
    instances, readers = chains.read(source)
    text = open(source).read()
    used = chains.read_used(sys.argv[4]) if len(sys.argv) == 6 else None
    used_text = open(sys.argv[4]).read() if used is not None else ""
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
            spare = first_spare(instances, source, used)
            flop = flop_of(instances, readers, 0, 1)
            net = instances[flop][1][pin]
            text = reconnect(text, spare, pin, net)
            print(f"scan: case {case}: {pin} of {chains.bare(spare)} moved onto {net}, {pin} of {flop}")
        elif words[0] == "join":
            # a spare flop put into a chain after a flop
            chain, position = int(words[1]), int(words[2])
            spare = first_spare(instances, source, used)
            before = flop_of(instances, readers, chain, position)
            after = flop_of(instances, readers, chain, position + 1)
            link = f"{chains.bare(spare)}_scan_link"
            text = reconnect(text, spare, "SCD", instances[before][1]["Q"])
            text = reconnect(text, spare, "Q", link)
            text = reconnect(text, after, "SCD", link)
            print(f"scan: case {case}: {chains.bare(spare)} put into chain {chain} after flop {position}")
        elif words[0] == "splice":
            # a spare flop put into a chain after a flop, on that flop's clock, reset and scan enable
            chain, position = int(words[1]), int(words[2])
            spare = first_spare(instances, source, used)
            before = flop_of(instances, readers, chain, position)
            after = flop_of(instances, readers, chain, position + 1)
            link = f"{chains.bare(spare)}_scan_link"
            for pin in ("CLK", "RESET_B", "SCE"):
                text = reconnect(text, spare, pin, instances[before][1][pin])
            text = reconnect(text, spare, "SCD", instances[after][1]["SCD"])
            text = reconnect(text, spare, "Q", link)
            text = reconnect(text, after, "SCD", link)
            print(f"scan: case {case}: {chains.bare(spare)} spliced into chain {chain} after flop {position},"
                  f" on its clock, reset and scan enable")
        elif words[0] in ("move", "stray"):
            # a used spare flop's pin moved onto the same pin's net of a chain flop; the list follows a move
            pin, chain, position = words[1], int(words[2]), int(words[3])
            spare = first_listed(instances, used, case)
            net = instances[flop_of(instances, readers, chain, position)][1][pin]
            if net == instances[spare][1].get(pin):
                sys.exit(f"scan: case {case}: {pin} of {chains.bare(spare)} is on {net} already")
            text = reconnect(text, spare, pin, net)
            if words[0] == "move":
                used_text = relist(used_text, chains.plain(spare), pin, net)
            print(f"scan: case {case}: {pin} of used {chains.bare(spare)} moved onto {net}, flop {position}"
                  f" of chain {chain}, {'in the list too' if words[0] == 'move' else 'not in the list'}")
        elif words[0] == "gate":
            # an unused spare gate's pin moved onto the D net of a chain flop
            kind, pin, chain, position = words[1], words[2], int(words[3]), int(words[4])
            spare = first_spare(instances, source, used, kind)
            net = instances[flop_of(instances, readers, chain, position)][1]["D"]
            text = reconnect(text, spare, pin, net)
            print(f"scan: case {case}: {pin} of {chains.bare(spare)} moved onto {net}, D of flop {position}"
                  f" of chain {chain}")
        elif words[0] == "needs" and words[1:] == ["used"]:
            # a case about used spare cells, which the check holds only with a list
            if used is None:
                sys.exit(f"scan: case {case} needs a used-spare list")
        elif words[0] == "expect":
            # read by the make rule: which check must fail
            continue
        else:
            sys.exit(f"scan: unknown step '{line.strip()}' in {case}")
    with open(output, "w") as handle:
        handle.write(text)
    if used is not None:
        with open(sys.argv[5], "w") as handle:
            handle.write(used_text)


if __name__ == "__main__":
    main()
