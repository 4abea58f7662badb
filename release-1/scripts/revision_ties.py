#!/usr/bin/env python3
"""Revision register ties of the final DEF"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_list import placement, statements, unescape, units  # noqa: E402

BITS = 16
TIES = re.compile(r"^u_core\.u_reg_file\.u_revision_ties\.g_bit\[(\d+)\]\.u_(hi|lo)$")
READ_PREFIX = "u_core.u_reg_file.u_revision_read."
OUTPUT = {"hi": "L_HI", "lo": "L_LO"}
VALUE = {"hi": 1, "lo": 0}
# how far the jumper's metal may reach past the tie pair along its track
REACH_UM = 1.0
# rounding of coordinates in microns
EPSILON = 1e-6


def read_lef(paths):
    """Routing layers in order with their widths, the routing layers of each
    via, and the size of each cell, in microns."""
    layers = {}
    vias = {}
    sizes = {}
    for path in paths:
        layer = kind = via = cell = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and via is None and cell is None:
                layer, kind = words[1], None
            elif keyword == "TYPE" and layer:
                kind = words[1]
                if kind == "ROUTING":
                    layers[layer] = None
            elif keyword == "WIDTH" and layer and kind == "ROUTING" and layers[layer] is None and len(words) == 3:
                layers[layer] = float(words[1])
            elif keyword == "VIA" and len(words) > 1 and words[-1] != ";":
                via, layer = words[1], None
                vias[via] = []
            elif keyword == "LAYER" and via:
                vias[via].append(words[1])
            elif keyword == "MACRO":
                cell, layer = words[1], None
            elif keyword == "SIZE" and cell:
                sizes[cell] = (float(words[1]), float(words[3]))
            elif keyword == "END" and len(words) > 1 and words[1] in (via, cell):
                via = cell = None
    order = list(layers)
    missing = [name for name, width in layers.items() if width is None]
    if not order or missing:
        sys.exit(f"revision ties: no routing layers or widths in {' '.join(paths)} ({' '.join(missing)}): FAIL")
    return order, layers, {name: [item for item in found if item in layers] for name, found in vias.items()}, sizes


def def_vias(text):
    """Name and routing layers of a statement of the DEF's VIAS section."""
    words = text.split()
    found = []
    for index, word in enumerate(words):
        if word == "LAYERS":
            found = [words[index + 1], words[index + 3]]
        elif word == "RECT" and words[index - 1] == "+":
            found.append(words[index + 1])
    return words[1], found


def connections(words):
    """Instance pins of a net statement up to its first property."""
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index = close + 1
    return pins


def wiring(words, widths, via_layers, scale, special):
    """Shapes of a net's routing as (layer, box in microns, kind), kind
    being wire, rect or via, a via's box being its point."""
    shapes = []
    index = 0
    while index < len(words):
        if special and words[index] == "+" and index + 1 < len(words) and words[index + 1] == "RECT":
            layer = words[index + 2]
            corners = [int(value) for value in words[index + 4:index + 6] + words[index + 8:index + 10]]
            shapes.append((layer, box(corners, scale), "rect"))
            index += 11
            continue
        if not (words[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or words[index] == "NEW"):
            index += 1
            continue
        index += 1
        layer = words[index]
        index += 1
        width = widths.get(layer, 0.0) * scale
        if special:
            width = int(words[index])
            index += 1
        last = None
        while index < len(words) and words[index] not in ("NEW", ";"):
            word = words[index]
            if word == "+":
                # shape, style and mask of a special path; anything else ends the wiring
                if special and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                break
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 and values[2] != "*" else width / 2
                if last is not None and words[index - 1] != "VIRTUAL":
                    shapes.append((layer, segment(last, (x, y, extension), width, scale), "wire"))
                last = (x, y, extension)
                index = close + 1
            elif word == "RECT":
                corners = [int(value) for value in words[index + 2:index + 6]]
                corners = [corners[0] + last[0], corners[1] + last[1], corners[2] + last[0], corners[3] + last[1]]
                shapes.append((layer, box(corners, scale), "rect"))
                index += 7
            elif word in ("VIRTUAL", "TAPER", "MASK", "STYLE", "TAPERRULE"):
                index += 1 if word in ("VIRTUAL", "TAPER") else 2
            else:
                for via_layer in via_layers.get(word, []):
                    shapes.append((via_layer, box([last[0], last[1], last[0], last[1]], scale), "via"))
                index += 1
    return shapes


def segment(start, end, width, scale):
    """Box of a path segment between two points, each with its extension."""
    half = width / 2
    low, high = sorted((start, end))
    if start[1] == end[1]:
        return box([low[0] - low[2], low[1] - half, high[0] + high[2], high[1] + half], scale)
    low, high = sorted((start, end), key=lambda point: point[1])
    return box([low[0] - half, low[1] - low[2], high[0] + half, high[1] + high[2]], scale)


def box(corners, scale):
    """Box in microns, lower left first."""
    x0, y0, x1, y1 = corners
    return (min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale)


def pair_window(cells, sizes):
    """Box over placed cells, in microns."""
    corners = []
    for _, cell, (x, y, orient) in cells:
        width, height = sizes.get(cell, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        corners.append((x, y, x + width, y + height))
    return (min(item[0] for item in corners), min(item[1] for item in corners),
            max(item[2] for item in corners), max(item[3] for item in corners))


def runs(shapes):
    """Boxes around the groups of shapes that overlap one another."""
    merged = []
    for shape in sorted(shapes):
        if merged and overlaps(merged[-1], shape):
            last = merged[-1]
            merged[-1] = (min(last[0], shape[0]), min(last[1], shape[1]), max(last[2], shape[2]),
                          max(last[3], shape[3]))
        else:
            merged.append(shape)
    return merged


def collinear(shape, stub, along):
    """Whether a wire lies on the track of a stub that runs along x, or else along y."""
    if along:
        return abs(shape[1] - stub[1]) < EPSILON and abs(shape[3] - stub[3]) < EPSILON
    return abs(shape[0] - stub[0]) < EPSILON and abs(shape[2] - stub[2]) < EPSILON


def free_end(wire, shapes):
    """Whether one end of a wire of default extension touches no other shape."""
    half = min(wire[2] - wire[0], wire[3] - wire[1]) / 2
    if wire[2] - wire[0] >= wire[3] - wire[1]:
        ends = [(wire[0] + half, (wire[1] + wire[3]) / 2), (wire[2] - half, (wire[1] + wire[3]) / 2)]
    else:
        ends = [((wire[0] + wire[2]) / 2, wire[1] + half), ((wire[0] + wire[2]) / 2, wire[3] - half)]
    return any(not any(shape != wire and shape[0] - EPSILON <= x <= shape[2] + EPSILON
                       and shape[1] - EPSILON <= y <= shape[3] + EPSILON for shape in shapes)
               for x, y in ends)


def overlaps(first, second):
    """Whether two boxes share area."""
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def damage(ties, nets, case):
    """Change the pairs' connections as a case file says."""
    for line in open(case):
        words = line.split("#")[0].split()
        if not words:
            continue
        bit = int(words[1])
        if words[0] == "both":
            # the unused tie's pin moved onto the bit's net
            pins = {side: (ties[bit][side][0], OUTPUT[side]) for side in ("hi", "lo")}
            bit_net = next(net for net in nets.values() if any(name.startswith(READ_PREFIX) for name, _ in net["pins"])
                           and any(pin in net["pins"] for pin in pins.values()))
            for net in nets.values():
                if net is not bit_net:
                    net["pins"] = [pin for pin in net["pins"] if pin not in pins.values()]
            bit_net["pins"] += [pin for pin in pins.values() if pin not in bit_net["pins"]]
        elif words[0] == "open":
            # the bit's net loses its reading gate
            for net in nets.values():
                if any(TIES.match(name) and int(TIES.match(name).group(1)) == bit for name, _ in net["pins"]):
                    net["pins"] = [pin for pin in net["pins"] if not pin[0].startswith(READ_PREFIX)]
        elif words[0] == "short":
            # the bit's net drawn over the unused tie's wires as well
            of_bit = [net for net in nets.values()
                      if any(TIES.match(name) and int(TIES.match(name).group(1)) == bit for name, _ in net["pins"])]
            bit_net = next(net for net in of_bit if any(name.startswith(READ_PREFIX) for name, _ in net["pins"]))
            for net in of_bit:
                if net is not bit_net:
                    bit_net["shapes"] += net["shapes"]
        elif words[0] == "drop":
            del ties[bit]["lo"]
        else:
            sys.exit(f"revision ties: unknown step '{line.strip()}' in {case}")
        print(f"revision ties: case {case}: {' '.join(words)}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    parser.add_argument("--damage", help="case file that changes the ties' connections before the list")
    arguments = parser.parse_args()
    path = arguments.def_file

    order, widths, via_layers, sizes = read_lef(arguments.lef)
    print(f"revision ties: reading {path}", file=sys.stderr)

    # ties, and the nets that reach a tie or a reading gate
    scale = 1000
    ties = {}
    nets = {}
    for section, text in statements(path, ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS")):
        if section == "UNITS":
            scale = units(text)
        elif section == "VIAS":
            name, found = def_vias(text)
            via_layers[name] = found
        elif section == "COMPONENTS" and "u_revision_ties" in text:
            name, cell, x, y, orient = placement(text)
            match = TIES.match(name)
            if match:
                place = None if x is None else (x / scale, y / scale, orient)
                ties.setdefault(int(match.group(1)), {})[match.group(2)] = (name, cell, place)
        elif section in ("NETS", "SPECIALNETS") and "u_revision_" in text:
            words = text.split()
            name = unescape(words[1])
            net = nets.setdefault(name, {"pins": [], "shapes": []})
            net["pins"] += [pin for pin in connections(words) if pin not in net["pins"]]
            net["shapes"] += wiring(words, widths, via_layers, scale, section == "SPECIALNETS")
    if arguments.damage:
        damage(ties, nets, arguments.damage)

    # exactly the pairs of bits 0 to 15, each placed
    pairs = sorted(bit for bit, sides in ties.items() if set(sides) == {"hi", "lo"})
    if pairs != list(range(BITS)) or len(ties) != BITS:
        sys.exit(f"revision ties: {len(pairs)} tie pairs (u_revision_ties.g_bit[N].u_hi, u_lo) in {path},"
                 f" not {BITS}: FAIL")
    faults = []
    for bit in pairs:
        for side, (name, cell, place) in ties[bit].items():
            if cell != f"sg13g2_tie{side}":
                faults.append(f"revision ties: {name} is a {cell}")
            if place is None:
                faults.append(f"revision ties: {name} is not placed")
    if faults:
        sys.exit("\n".join(faults + ["revision ties: FAIL"]))

    # net of each tie output
    net_of = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            net_of.setdefault(pin, []).append(name)

    rows = []
    value = 0
    for bit in pairs:
        # the bit takes the tie whose net reaches a reading gate
        tie_nets = {}
        for side in ("hi", "lo"):
            found = net_of.get((ties[bit][side][0], OUTPUT[side]), [])
            tie_nets[side] = found[0] if found else None
        read = [side for side, name in tie_nets.items()
                if name and any(pin.startswith(READ_PREFIX) for pin, _ in nets[name]["pins"])]
        if len(read) != 1:
            faults.append(f"revision ties: bit {bit}: {'both ties' if read else 'no tie'} on the bit's net")
            continue
        chosen = read[0]
        other = "lo" if chosen == "hi" else "hi"
        bit_net = tie_nets[chosen]
        stub_net = tie_nets[other]
        if stub_net is None or stub_net == bit_net:
            faults.append(f"revision ties: bit {bit}: {ties[bit][other][0]} has no net of its own")
            continue
        if nets[stub_net]["pins"] != [(ties[bit][other][0], OUTPUT[other])]:
            faults.append(f"revision ties: bit {bit}: net {stub_net} of the unused tie reaches"
                          f" {' '.join(name + '/' + pin for name, pin in nets[stub_net]['pins'])}")
            continue

        # The unused tie's stub gives the layer and the track: it is that
        # net's wire with an open end, where the router's wires to it end on
        # others. The jumper is the bit net's metal on that track that runs
        # from the landing over the chosen tie's middle and stays over the
        # pair, within REACH_UM for the router's own wire to the chosen tie.
        stub_layers = [layer for layer, _, _ in nets[stub_net]["shapes"]]
        if not stub_layers:
            faults.append(f"revision ties: bit {bit}: no stub on net {stub_net}")
            continue
        layer = max(stub_layers, key=order.index)
        stubs = [shape for shape_layer, shape, _ in nets[stub_net]["shapes"] if shape_layer == layer and shape]
        bit_shapes = [shape for shape_layer, shape, _ in nets[bit_net]["shapes"] if shape_layer == layer and shape]
        if any(overlaps(stub, shape) for stub in stubs for shape in bit_shapes):
            faults.append(f"revision ties: bit {bit}: net {stub_net} of the unused tie touches net {bit_net}"
                          f" on {layer}")
            continue
        window = pair_window(ties[bit].values(), sizes)
        middle = pair_window([ties[bit][chosen]], sizes)
        wires = [shape for shape_layer, shape, kind in nets[bit_net]["shapes"]
                 if shape_layer == layer and kind == "wire" and overlaps(shape, window)]
        jumpers = []
        stub_shapes = [shape for shape_layer, shape, _ in nets[stub_net]["shapes"] if shape_layer == layer]
        for stub in [shape for shape_layer, shape, kind in nets[stub_net]["shapes"]
                     if shape_layer == layer and kind == "wire" and free_end(shape, stub_shapes)]:
            along = stub[2] - stub[0] >= stub[3] - stub[1]
            low, high = (0, 2) if along else (1, 3)
            centre = (middle[low] + middle[high]) / 2
            for run in runs([shape for shape in wires if collinear(shape, stub, along)]):
                if run[low] <= centre <= run[high] and run[low] >= window[low] - REACH_UM \
                        and run[high] <= window[high] + REACH_UM and run not in jumpers:
                    jumpers.append(run)
        if len(jumpers) != 1:
            faults.append(f"revision ties: bit {bit}: {len(jumpers)} jumpers of net {bit_net}"
                          f" on the stub's {layer} track")
            continue
        jumper_box = jumpers[0]
        value |= VALUE[chosen] << bit
        rows.append((bit, VALUE[chosen], ties[bit]["hi"], ties[bit]["lo"], layer, jumper_box, bit_net))
    if faults:
        sys.exit("\n".join(faults + ["revision ties: FAIL"]))
    print(f"revision ties: {BITS} bits read 0x{value:04x}", file=sys.stderr)

    print(f"# revision ties of {path}, written by scripts/revision_ties.py")
    print(f"# the layout gives 0x{value:04x}")
    print("# jumper: the bit net's metal on the stub layer's track, from the landing to the tie that the bit takes")
    print("# bit value tiehi x_um y_um orient tielo x_um y_um orient layer jumper_x0 jumper_y0 jumper_x1 jumper_y1 net")
    for bit, bit_value, high, low, layer, jumper_box, bit_net in rows:
        places = " ".join(f"{name} {place[0]:.2f} {place[1]:.2f} {place[2]}" for name, _, place in (high, low))
        corners = " ".join(f"{corner:.3f}" for corner in jumper_box)
        print(f"{bit} {bit_value} {places} {layer} {corners} {bit_net}")


if __name__ == "__main__":
    main()
