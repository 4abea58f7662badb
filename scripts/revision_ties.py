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
CELL = {"hi": "sg13g2_tiehi", "lo": "sg13g2_tielo"}
OUTPUT = {"hi": "L_HI", "lo": "L_LO"}
VALUE = {"hi": 1, "lo": 0}
# most space between the two ties of a bit in their row, in microns
GAP_UM = 2.0
EPSILON = 1e-6


def read_lef(paths):
    """Routing layer widths, the routing layers of each via, and the size
    and output pin boxes of the two tie cells, in microns."""
    widths = {}
    vias = {}
    sizes = {}
    pins = {}
    for path in paths:
        layer = kind = via = cell = pin = None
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
                    widths[layer] = None
            elif keyword == "WIDTH" and layer and kind == "ROUTING" and widths[layer] is None and len(words) == 3:
                widths[layer] = float(words[1])
            elif keyword == "VIA" and len(words) > 1 and words[-1] != ";":
                via, layer = words[1], None
                vias[via] = []
            elif keyword == "LAYER" and via:
                vias[via].append(words[1])
            elif keyword == "MACRO":
                cell, layer = words[1], None
            elif keyword == "SIZE" and cell:
                sizes[cell] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and cell in CELL.values() and words[1] in OUTPUT.values():
                pin = words[1]
            elif keyword == "LAYER" and pin:
                layer = words[1]
            elif keyword == "RECT" and pin:
                pins.setdefault((cell, pin), []).append((layer, tuple(float(value) for value in words[1:5])))
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif keyword == "END" and len(words) > 1 and words[1] in (via, cell):
                via = cell = None
    missing = [name for name, width in widths.items() if width is None]
    if not widths or missing:
        sys.exit(f"revision ties: no routing layers or widths in {' '.join(paths)} ({' '.join(missing)}): FAIL")
    for side in ("hi", "lo"):
        if (CELL[side], OUTPUT[side]) not in pins or CELL[side] not in sizes:
            sys.exit(f"revision ties: no {CELL[side]} {OUTPUT[side]} pin in {' '.join(paths)}: FAIL")
    layers = {name: [item for item in found if item in widths] for name, found in vias.items()}
    return widths, layers, sizes, pins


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
    """Shapes of a net's routing as (layer, box in microns), a via's box
    being its point on each of its routing layers."""
    shapes = []
    index = 0
    while index < len(words):
        if special and words[index] == "+" and index + 1 < len(words) and words[index + 1] == "RECT":
            layer = words[index + 2]
            corners = [int(value) for value in words[index + 4:index + 6] + words[index + 8:index + 10]]
            shapes.append((layer, box(corners, scale)))
            index += 11
            continue
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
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
                    shapes.append((layer, segment(last, (x, y, extension), width, scale)))
                last = (x, y, extension)
                index = close + 1
            elif word == "RECT":
                corners = [int(value) for value in words[index + 2:index + 6]]
                corners = [corners[0] + last[0], corners[1] + last[1], corners[2] + last[0], corners[3] + last[1]]
                shapes.append((layer, box(corners, scale)))
                index += 7
            elif word in ("VIRTUAL", "TAPER", "MASK", "STYLE", "TAPERRULE"):
                index += 1 if word in ("VIRTUAL", "TAPER") else 2
            else:
                for via_layer in via_layers.get(word, []):
                    shapes.append((via_layer, box([last[0], last[1], last[0], last[1]], scale)))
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


def pin_shapes(tie, side, sizes, pins):
    """Output pin shapes of a placed tie, in die microns."""
    name, cell, (x, y, orient) = tie
    width, height = sizes[cell]
    shapes = []
    for layer, (x0, y0, x1, y1) in pins[(cell, OUTPUT[side])]:
        if orient == "N":
            corners = (x0, y0, x1, y1)
        elif orient == "FS":
            corners = (x0, height - y1, x1, height - y0)
        elif orient == "FN":
            corners = (width - x1, y0, width - x0, y1)
        elif orient == "S":
            corners = (width - x1, height - y1, width - x0, height - y0)
        else:
            sys.exit(f"revision ties: {name} stands in orientation {orient}, which no row has: FAIL")
        shapes.append((layer, (x + corners[0], y + corners[1], x + corners[2], y + corners[3])))
    return shapes


def touches(first, second):
    """Whether two boxes share area, an edge or a point."""
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def bit_nets(nets, bit):
    """Nets that reach a tie of the bit."""
    return [net for net in nets.values()
            if any(TIES.match(name) and int(TIES.match(name).group(1)) == bit for name, _ in net["pins"])]


def reads(net):
    """Whether a net reaches a revision reading gate."""
    return any(name.startswith(READ_PREFIX) for name, _ in net["pins"])


def damage(ties, nets, sizes, pins, case):
    """Change the pairs' connections as a case file says."""
    for line in open(case):
        words = line.split("#")[0].split()
        if not words:
            continue
        bit = int(words[1])
        if set(ties.get(bit, {})) != {"hi", "lo"}:
            sys.exit(f"revision ties: case {case}: bit {bit} has no tie pair to change")
        if words[0] == "both":
            # the unused tie's pin moved onto the bit's net
            both = [(ties[bit][side][0], OUTPUT[side]) for side in ("hi", "lo")]
            bit_net = next(net for net in bit_nets(nets, bit) if reads(net))
            for net in nets.values():
                if net is not bit_net:
                    net["pins"] = [pin for pin in net["pins"] if pin not in both]
            bit_net["pins"] += [pin for pin in both if pin not in bit_net["pins"]]
        elif words[0] == "open":
            # the bit's net loses its reading gate
            for net in bit_nets(nets, bit):
                net["pins"] = [pin for pin in net["pins"] if not pin[0].startswith(READ_PREFIX)]
        elif words[0] == "short":
            # the bit's net drawn over the unused tie's output pin as well
            bit_net = next(net for net in bit_nets(nets, bit) if reads(net))
            for side in ("hi", "lo"):
                if (ties[bit][side][0], OUTPUT[side]) not in bit_net["pins"]:
                    bit_net["shapes"] += pin_shapes(ties[bit][side], side, sizes, pins)
        elif words[0] == "flip":
            # the bit's net moved to the other tie, as a metal change would,
            # and its old wires left out
            pair = {side: (ties[bit][side][0], OUTPUT[side]) for side in ("hi", "lo")}
            for net in bit_nets(nets, bit):
                net["pins"] = [pair["lo"] if pin == pair["hi"] else pair["hi"] if pin == pair["lo"] else pin
                               for pin in net["pins"]]
                net["shapes"] = []
        elif words[0] == "apart":
            # the low tie one row up
            name, cell, (x, y, orient) = ties[bit]["lo"]
            ties[bit]["lo"] = (name, cell, (x, y + sizes[cell][1], orient))
        elif words[0] == "drop":
            del ties[bit]["lo"]
        else:
            sys.exit(f"revision ties: unknown step '{line.strip()}' in {case}")
        print(f"revision ties: case {case}: {' '.join(words)}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    parser.add_argument("--expect", required=True, help="value that the register must read, as 0x0300")
    parser.add_argument("--damage", help="case file that changes the ties' connections before the list")
    arguments = parser.parse_args()
    path = arguments.def_file
    expected = int(arguments.expect, 0)

    widths, via_layers, sizes, pins = read_lef(arguments.lef)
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
            net = nets.setdefault(name, {"name": name, "pins": [], "shapes": []})
            net["pins"] += [pin for pin in connections(words) if pin not in net["pins"]]
            net["shapes"] += wiring(words, widths, via_layers, scale, section == "SPECIALNETS")

    # exactly the pairs of bits 0 to 15, each placed
    pairs = sorted(bit for bit, sides in ties.items() if set(sides) == {"hi", "lo"})
    faults = []
    for bit in pairs:
        for side, (name, cell, place) in ties[bit].items():
            if cell != CELL[side]:
                faults.append(f"revision ties: {name} is a {cell}")
            if place is None:
                faults.append(f"revision ties: {name} is not placed")
    if faults:
        sys.exit("\n".join(faults + ["revision ties: FAIL"]))
    if arguments.damage:
        damage(ties, nets, sizes, pins, arguments.damage)
    pairs = sorted(bit for bit, sides in ties.items() if set(sides) == {"hi", "lo"})
    if pairs != list(range(BITS)) or len(ties) != BITS:
        faults.append(f"revision ties: {len(pairs)} tie pairs (u_revision_ties.g_bit[N].u_hi, u_lo) in {path},"
                      f" not {BITS}")
        faults += [f"revision ties: g_bit[{bit}].u_{side} is missing" for bit in range(BITS) for side in ("hi", "lo")
                   if side not in ties.get(bit, {})]
        faults += [f"revision ties: {sides[side][0]} stands for no bit 0 to {BITS - 1}"
                   for bit, sides in sorted(ties.items()) if bit >= BITS for side in sides]

    # net of each tie output
    net_of = {}
    for net in nets.values():
        for pin in net["pins"]:
            net_of.setdefault(pin, []).append(net)

    rows = []
    value = 0
    for bit in pairs:
        # both ties of a bit side by side in one row
        high, low = (ties[bit][side][2] for side in ("hi", "lo"))
        left, right = sorted((high, low))
        gap = right[0] - left[0] - sizes[CELL["hi" if left is high else "lo"]][0]
        if abs(high[1] - low[1]) > EPSILON or gap > GAP_UM + EPSILON:
            faults.append(f"revision ties: bit {bit}: the ties stand apart, at ({high[0]:.2f}, {high[1]:.2f})"
                          f" and ({low[0]:.2f}, {low[1]:.2f})")

        # The bit takes the tie whose net reaches a reading gate. The other
        # tie's output stays open or on a net of its own with no other pin,
        # and none of the bit net's metal may touch that output pin.
        found = {side: net_of.get((ties[bit][side][0], OUTPUT[side]), []) for side in ("hi", "lo")}
        read = [side for side in ("hi", "lo") if any(reads(net) for net in found[side])]
        if len(read) != 1:
            faults.append(f"revision ties: bit {bit}: {'both ties' if read else 'no tie'} on the bit's net")
            continue
        chosen = read[0]
        other = "lo" if chosen == "hi" else "hi"
        value |= VALUE[chosen] << bit
        if VALUE[chosen] != (expected >> bit) & 1:
            faults.append(f"revision ties: bit {bit} reads {VALUE[chosen]}, where 0x{expected:04x} has"
                          f" {(expected >> bit) & 1}")
        bit_net = found[chosen][0]
        unused = found[other][0] if found[other] else None
        if unused is not None and unused["pins"] != [(ties[bit][other][0], OUTPUT[other])]:
            faults.append(f"revision ties: bit {bit}: net {unused['name']} of the unused tie reaches"
                          f" {' '.join(name + '/' + pin for name, pin in unused['pins'])}")
            continue
        touched = [layer for layer, pin_box in pin_shapes(ties[bit][other], other, sizes, pins)
                   if any(shape_layer == layer and touches(shape, pin_box) for shape_layer, shape in bit_net["shapes"])]
        if unused is not None:
            touched += [layer for layer, shape in unused["shapes"]
                        if any(bit_layer == layer and touches(shape, bit_shape)
                               for bit_layer, bit_shape in bit_net["shapes"])]
        if touched:
            faults.append(f"revision ties: bit {bit}: net {bit_net['name']} touches the unused"
                          f" {ties[bit][other][0]} on {' '.join(sorted(set(touched)))}")
            continue
        layers = sorted({layer for layer, _ in bit_net["shapes"]}, key=lambda name: list(widths).index(name)
                        if name in widths else len(widths))
        rows.append((bit, VALUE[chosen], ties[bit]["hi"], ties[bit]["lo"], bit_net["name"],
                     unused["name"] if unused else "open", ",".join(layers) or "none"))
    if faults:
        sys.exit("\n".join(faults + ["revision ties: FAIL"]))
    print(f"revision ties: {BITS} bits read 0x{value:04x} as expected", file=sys.stderr)

    print(f"# revision ties of {path}, written by scripts/revision_ties.py")
    print(f"# the layout gives 0x{value:04x}")
    print("# bit value tiehi x_um y_um orient tielo x_um y_um orient bit_net unused_tie_net bit_net_layers")
    for bit, bit_value, high, low, bit_net, unused, layers in rows:
        places = " ".join(f"{name} {place[0]:.2f} {place[1]:.2f} {place[2]}" for name, _, place in (high, low))
        print(f"{bit} {bit_value} {places} {bit_net} {unused} {layers}")


if __name__ == "__main__":
    main()
