#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import argparse
import re
import sys

CHAINS = 6
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)")
# cells that repair may put on a scan connection
PASSING = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTING = re.compile(r"^sg13g2_inv_")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
# spare flops: each pin on the tie output that holds it inactive
SPARE_PREFIX = "spare_"
SPARE_TIES = {"CLK": ("sg13g2_tielo", "L_LO"), "SCE": ("sg13g2_tielo", "L_LO"),
              "SCD": ("sg13g2_tielo", "L_LO"), "D": ("sg13g2_tielo", "L_LO"),
              "RESET_B": ("sg13g2_tiehi", "L_HI")}
# spare cells as inputs and output
SPARE_CELLS = {
    "sg13g2_nand2_1": (("A", "B"), "Y"),
    "sg13g2_nor2_1": (("A", "B"), "Y"),
    "sg13g2_inv_1": (("A",), "Y"),
    "sg13g2_and2_1": (("A", "B"), "X"),
    "sg13g2_or2_1": (("A", "B"), "X"),
    "sg13g2_mux2_1": (("A0", "A1", "S"), "X"),
    "sg13g2_xor2_1": (("A", "B"), "X"),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), "Y"),
    "sg13g2_buf_1": (("A",), "X"),
    "sg13g2_sdfrbpq_1": (("CLK", "D", "RESET_B", "SCD", "SCE"), "Q"),
    "sg13g2_tielo": ((), "L_LO"),
    "sg13g2_tiehi": ((), "L_HI"),
}
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "p2c")
# sources that a used spare flop must share with its chain neighbours
CLOCK_PORT = "clk_core"
CORE_RESET = re.compile(r"^u_core\.u_clock_control\.u_core_reset\.held(\$|$)")
RESET_BYPASS = re.compile(r"_reset\.u_bypass\.u_mux$")
# records of the stitching step and of a metal-only change
STITCH_LINE = re.compile(r"^scan stitch: chain (\d+), (\d+) flops, adc_data\[(\d+)\] to envdac_data\[(\d+)\],"
                         r" ends on (\S+)\s*$")
ECO_LINE = re.compile(r"^scan eco: (\S+) joins chain (\d+) after (\S+) before (\S+)\s*$")
LISTED_PIN = re.compile(r"^(\w+)=(\S+)$")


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
        # macro buses, kept apart from the single-bit pins
        for pin, nets in BUS_PIN.findall(pins):
            for index, net in enumerate(reversed(nets.split(","))):
                connections[f"{pin}[{index}]"] = net.strip()
        instances[name.strip()] = (cell, connections)
        for pin, net in connections.items():
            if pin in ("SCD", "A", "A1") and net:
                readers.setdefault(net, []).append((name.strip(), pin))
    return instances, readers


def successor(net, instances, readers, chain):
    """Next scan flop, or the output mux, reached from a net through buffers
    and inverters, with the number of inverters passed."""
    frontier = [(net, 0)]
    # Timing repair strings up to eight buffers and inverters on one link
    # (u_cic.comb_valid of the gated layout), so walk twice that far.
    for _ in range(16):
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


def plain(name):
    """Instance or net name without any escape, as records and lists may write it."""
    return name.replace("\\", "").strip()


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


def walk(instances, readers, path):
    """Flops of each chain in shift order, with the inverters passed on each."""
    orders = []
    parities = []
    seen = {}
    for chain in range(CHAINS):
        gate = f"u_scan_in_gate_{chain}"
        if gate not in instances:
            sys.exit(f"scan: no {gate} in {path}")
        net = instances[gate][1].get("X", "")
        order = []
        inversions = 0
        while True:
            found = successor(net, instances, readers, chain)
            if len(found) != 1:
                sys.exit(f"scan: chain {chain} breaks after {len(order)} flops: {len(found)} scan successors of {net}")
            name, passed = found[0]
            inversions += passed
            if name == f"u_scan_out_mux_{chain}":
                break
            if name in seen:
                sys.exit(f"scan: chain {chain} runs into {name} a second time")
            seen[name] = chain
            order.append(name)
            net = instances[name][1].get("Q", "")
        print(f"scan: chain {chain} holds {len(order)} flops from adc_data[{chain}] to envdac_data[{chain}],"
              f" {inversions} inverters")
        orders.append(order)
        parities.append(inversions % 2)
    return orders, parities, seen


def drivers(instances):
    """Output pins on each net as net -> [(instance, pin)]."""
    driving = {}
    for name, (_, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                driving.setdefault(net, []).append((name, pin))
    return driving


def source(net, instances, driving):
    """Driver of a net behind its buffers and inverters, with the inverters
    passed, or None where a net has no single driver."""
    inversions = 0
    for _ in range(100):
        found = driving.get(net, [])
        if len(found) != 1:
            return None, inversions
        name, _ = found[0]
        cell, connections = instances[name]
        if PASSING.match(cell):
            net = connections.get("A", "")
        elif INVERTING.match(cell):
            net = connections.get("A", "")
            inversions += 1
        elif RESET_BYPASS.search(bare(name)) and cell.startswith("sg13g2_mux2"):
            # Follow a reset synchronizer's bypass on A0, its functional
            # input, because A1 is the reset pin that test mode selects.
            net = connections.get("A0", "")
        else:
            return name, inversions
    return None, inversions


def described(found):
    """A traced source as text."""
    name, inversions = found
    if name is None:
        return "no single driver"
    return f"{bare(name)} through {inversions} inverters"


def read_used(path):
    """Used spare cells as name -> (cell, function, {pin: net}, line number)."""
    used = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        pins = [LISTED_PIN.match(word) for word in words[3:]]
        if len(words) < 4 or not all(pins):
            sys.exit(f"scan: {path} line {number}: cannot parse '{line.strip()}'")
        name = plain(words[0])
        connections = {}
        for match in pins:
            if match.group(1) in connections:
                sys.exit(f"scan: {path} line {number}: pin {match.group(1)} given twice")
            connections[match.group(1)] = plain(match.group(2))
        if name in used:
            sys.exit(f"scan: {path} line {number}: {name} listed a second time")
        used[name] = (words[1], words[2], connections, number)
    return used


def read_record(path):
    """Chain lines of a record as chain -> (length, end), and the splices as
    instance -> (chain, previous, next)."""
    stitched = {}
    splices = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("scan stitch: chain"):
            match = STITCH_LINE.match(line)
            if not match or not match.group(1) == match.group(3) == match.group(4):
                sys.exit(f"scan: {path} line {number}: cannot parse '{line}'")
            chain = int(match.group(1))
            if chain in stitched or chain >= CHAINS:
                sys.exit(f"scan: {path} line {number}: chain {chain} is out of range or given twice")
            stitched[chain] = (int(match.group(2)), plain(match.group(5)))
        elif line.startswith("scan eco"):
            match = ECO_LINE.match(line)
            if not match:
                sys.exit(f"scan: {path} line {number}: cannot parse '{line}'")
            name = plain(match.group(1))
            if name in splices:
                sys.exit(f"scan: {path} line {number}: {name} joins a chain a second time")
            splices[name] = (int(match.group(2)), plain(match.group(3)), plain(match.group(4)))
    missing = [str(chain) for chain in range(CHAINS) if chain not in stitched]
    if missing:
        sys.exit(f"scan: {path} has no line for chain {', '.join(missing)}")
    return stitched, splices


def listed_faults(name, entry, instances):
    """Faults of a used spare cell against its line in the list."""
    label = "spare flop" if SCAN_FLOP.match(entry[0]) else "spare cell"
    cell, _, pins, number = entry
    if name not in instances:
        return [f"scan: {label} {name}: listed on line {number}, not in the netlist"]
    faults = []
    actual, connections = instances[name]
    if actual != cell:
        faults.append(f"scan: {label} {name}: listed as {cell}, is {actual}")
    connected = {pin: plain(net) for pin, net in connections.items() if net}
    for pin in sorted(set(pins) | set(connected)):
        if pins.get(pin) != connected.get(pin):
            faults.append(f"scan: {label} {name}: {pin} on {connected.get(pin, 'nothing')},"
                          f" listed on {pins.get(pin, 'nothing')}")
    for pin in SPARE_CELLS.get(actual, ((), ""))[0]:
        if pin not in connected:
            faults.append(f"scan: {label} {name}: input {pin} is open")
    return faults


def unlisted_faults(name, instances, ties, counts, net_pins):
    """Faults of a spare gate or tie that no line of the list uses."""
    cell, connections = instances[name]
    if cell not in SPARE_CELLS:
        return [f"scan: spare cell {bare(name)}: {cell} is not a known spare cell"]
    inputs, output = SPARE_CELLS[cell]
    faults = []
    for pin in sorted(set(connections) - set(inputs) - {output}):
        faults.append(f"scan: spare cell {bare(name)}: {cell} has no pin {pin}")
    for pin in inputs:
        net = connections.get(pin, "")
        tie = ties.get(net)
        if tie is None or tie[1] not in TIE_CELLS:
            faults.append(f"scan: spare cell {bare(name)}: {pin} on {net or 'nothing'}, not on a tie output")
    net = connections.get(output, "")
    if cell in TIE_CELLS:
        others = [other for other in net_pins.get(net, []) if not bare(other).startswith(SPARE_PREFIX)]
        if others:
            faults.append(f"scan: spare cell {bare(name)}: {output} on {net}, which reaches {bare(others[0])}")
    elif net and counts.get(net, 0) > 1:
        faults.append(f"scan: spare cell {bare(name)}: {output} on {net}, which reaches other pins")
    return faults


def splice_faults(name, splice, orders, instances, driving, core_reset):
    """Faults of a used spare flop's place on its chain and of its clock,
    reset and scan enable against the neighbours'."""
    chain, previous, following = splice
    label = f"scan: spare flop {bare(name)}"
    if chain >= CHAINS:
        return [f"{label}: recorded on chain {chain}, which does not exist"]
    order = [bare(flop) for flop in orders[chain]]
    if bare(name) not in order:
        return [f"{label}: recorded on chain {chain}, not on it"]
    position = order.index(bare(name))
    before = order[position - 1] if position > 0 else "the scan input"
    after = order[position + 1] if position + 1 < len(order) else "the scan output"
    if (before, after) != (previous, following):
        return [f"{label}: between {before} and {after} on chain {chain}, recorded between {previous} and {following}"]

    faults = []
    neighbours = [orders[chain][position - 1], orders[chain][position + 1]]
    pins = instances[name][1]

    # clock: one clk_core leaf with both neighbours
    clock = pins.get("CLK", "")
    for neighbour in neighbours:
        if instances[neighbour][1].get("CLK", "") != clock:
            faults.append(f"{label}: CLK on {clock}, {bare(neighbour)} on {instances[neighbour][1].get('CLK')}")
    root, inversions = source(clock, instances, driving)
    if root is None or CLOCK_PORT not in instances[root][1].values() or inversions % 2:
        faults.append(f"{label}: CLK net {clock} traces to {described((root, inversions))},"
                      f" not to the {CLOCK_PORT} pad")

    # reset: the core reset synchronizer, as the neighbours'
    reset = source(pins.get("RESET_B", ""), instances, driving)
    if reset[0] != core_reset or reset[1] % 2:
        faults.append(f"{label}: RESET_B on {pins.get('RESET_B')}, which traces to {described(reset)},"
                      f" not to {bare(core_reset)}")
    for neighbour in neighbours:
        theirs = source(instances[neighbour][1].get("RESET_B", ""), instances, driving)
        if (theirs[0], theirs[1] % 2) != (reset[0], reset[1] % 2):
            faults.append(f"{label}: RESET_B traces to {described(reset)}, that of {bare(neighbour)}"
                          f" to {described(theirs)}")

    # scan enable: a neighbour's net, from the same source
    enable = pins.get("SCE", "")
    if enable not in [instances[neighbour][1].get("SCE", "") for neighbour in neighbours]:
        faults.append(f"{label}: SCE on {enable}, on which neither neighbour is")
    origin = source(enable, instances, driving)
    for neighbour in neighbours:
        theirs = source(instances[neighbour][1].get("SCE", ""), instances, driving)
        if origin[0] is None or (theirs[0], theirs[1] % 2) != (origin[0], origin[1] % 2):
            faults.append(f"{label}: SCE traces to {described(origin)},"
                          f" that of {bare(neighbour)} to {described(theirs)}")

    print(f"scan: used spare flop {bare(name)} on chain {chain} between {previous} and {following},"
          f" CLK on {clock}, RESET_B from {described(reset)}, SCE on {enable}")
    return faults


def check_used(args, instances, flops, orders, seen):
    """Faults of a netlist that uses some spare cells, as its list and the
    change's chain record give them."""
    if args.record is None:
        sys.exit("scan: a used-spare list needs the change's chain record")
    used = read_used(args.used)
    stitched, splices = read_record(args.record)
    print(f"scan: {args.used} lists {len(used)} used spare cells; {args.record} records"
          f" {len(splices)} spliced flops")
    spares = {plain(name): name for name in instances if bare(name).startswith(SPARE_PREFIX)}
    ties = tie_outputs(instances)
    counts = pin_counts(instances)
    driving = drivers(instances)
    net_pins = {}
    for name, (_, connections) in instances.items():
        for net in connections.values():
            net_pins.setdefault(net, []).append(name)
    resets = [name for name in flops if CORE_RESET.match(bare(name))]
    if len(resets) != 1:
        sys.exit(f"scan: {len(resets)} core reset synchronizer flops ({CORE_RESET.pattern}) in {args.netlist}")
    print(f"scan: core reset from {bare(resets[0])}")
    faults = []

    # used cells: on the listed nets
    for name, entry in used.items():
        if name not in spares:
            faults.append(f"scan: spare cell {name}: listed on line {entry[3]}, but no spare cell has that name")
            continue
        found = listed_faults(spares[name], entry, instances)
        faults += found
        print(f"scan: used spare {name} {entry[0]} as {entry[1]}, {len(entry[2])} pins"
              f" {'as listed' if not found else 'off the list'}")

    # used flops: spliced where the record says
    used_flops = [spares[name] for name in used if name in spares and SCAN_FLOP.match(instances[spares[name]][0])]
    for name in used_flops:
        if plain(name) not in splices:
            faults.append(f"scan: spare flop {bare(name)}: used, but the record splices it into no chain")
            continue
        faults += splice_faults(name, splices[plain(name)], orders, instances, driving, resets[0])
    for name in splices:
        if name not in [plain(flop) for flop in used_flops]:
            faults.append(f"scan: spare flop {name}: spliced by the record, but not a listed spare flop")

    # unused cells: inputs on ties, outputs open
    unlisted = [name for plain_name, name in sorted(spares.items()) if plain_name not in used]
    unlisted_flops = [name for name in unlisted if SCAN_FLOP.match(instances[name][0])]
    for name in unlisted:
        if name in unlisted_flops:
            if name in seen:
                faults.append(f"scan: spare flop {bare(name)} is on chain {seen[name]}")
            found, holders = spare_faults(name, instances, ties, counts)
            faults += found
            print(f"scan: spare {bare(name)} {instances[name][0]}, {holders or 'no pin tied'}")
        else:
            faults += unlisted_faults(name, instances, ties, counts, net_pins)
    print(f"scan: {len(unlisted_flops)} unused spare flops and {len(unlisted) - len(unlisted_flops)}"
          f" unused spare gates and ties ({SPARE_PREFIX}*)")

    # every scan flop: on a chain or unused
    lengths = [len(order) for order in orders]
    stray = [bare(name) for name in flops if name not in seen and name not in unlisted_flops]
    print(f"scan: {sum(lengths)} flops on the chains and {len(unlisted_flops)} unused spare flops"
          f" of {len(flops)} scan flops")
    if stray:
        faults.append(f"scan: {len(stray)} scan flops on no chain and not unused spares, the first {stray[0]}")

    # chains: as recorded, and within one flop of each other
    print(f"scan: {args.record} records chains of {', '.join(str(stitched[chain][0]) for chain in range(CHAINS))}"
          f" flops")
    for chain in range(CHAINS):
        length, end = stitched[chain]
        if length != lengths[chain]:
            faults.append(f"scan: chain {chain} holds {lengths[chain]} flops, recorded {length}")
        if orders[chain] and bare(orders[chain][-1]) != end:
            faults.append(f"scan: chain {chain} ends on {bare(orders[chain][-1])}, recorded {end}")
    if max(lengths) - min(lengths) > 1:
        faults.append(f"scan: chains of {min(lengths)} to {max(lengths)} flops differ by more than one")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a stitched netlist")
    parser.add_argument("netlist", metavar="NETLIST")
    parser.add_argument("record", metavar="STITCH_LOG", nargs="?")
    parser.add_argument("--used", metavar="USED_SPARES",
                        help="spare cells that a metal-only change uses; STITCH_LOG is then its chain record")
    args = parser.parse_args()
    path = args.netlist
    print(f"scan: reading {path}")
    instances, readers = read(path)
    flops = sorted(name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell))
    spares = [name for name in flops if bare(name).startswith(SPARE_PREFIX)]
    orders, parities, seen = walk(instances, readers, path)
    lengths = [len(order) for order in orders]

    if args.used is not None:
        faults = check_used(args, instances, flops, orders, seen)
        if faults:
            sys.exit("\n".join(faults))
        print(" ".join(f"+length{chain}={length} +invert{chain}={parity}"
                       for chain, (length, parity) in enumerate(zip(lengths, parities))))
        return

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
    if args.record is not None:
        stitched = [int(count) for count in re.findall(r"scan stitch: chain \d+, (\d+) flops", open(args.record).read())]
        print(f"scan: {args.record} records chains of {', '.join(str(count) for count in stitched)} flops")
        if stitched != lengths:
            sys.exit("scan: the chains differ from the stitching record")
    print(" ".join(f"+length{chain}={length} +invert{chain}={parity}"
                   for chain, (length, parity) in enumerate(zip(lengths, parities))))


if __name__ == "__main__":
    main()
