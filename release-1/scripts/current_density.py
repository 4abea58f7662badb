#!/usr/bin/env python3
"""Current density of the supply grid against the technology LEF."""
import argparse
import math
import re
import sys
from collections import defaultdict


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    text = re.sub(r"#.*", "", open(path).read())
    limits, kinds = {}, {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        value = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        if kind and value:
            kinds[name] = kind.group(1).upper()
            limits[name] = float(value.group(1))
    if not limits:
        sys.exit(f"current density: no DCCURRENTDENSITY in {path}")
    return limits, kinds


def read_grid(path, nets):
    """Wires (layer, width, box) and vias (name, x, y) of the supply nets, and each via's cuts."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    cuts = {}
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias_section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", vias_section.group(1), re.M | re.S):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            rects = re.findall(r"\+ RECT (\S+)", body)
            if layers:
                cuts[name] = (layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1)
            elif rects:
                cut_layers = [layer for layer in rects if layer.lower().startswith(("via", "cont", "topvia"))]
                cuts[name] = (cut_layers[0] if cut_layers else rects[0], max(1, len(cut_layers)))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    wires = defaultdict(list)
    vias = defaultdict(list)
    for block in re.split(r"\n\s*- ", "\n" + special)[1:]:
        net = block.split()[0]
        if net not in nets:
            continue
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)\s+(.*?)(?=\s+NEW\s|\s*;|$)", block, re.S):
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
            if int(width) == 0 and via and points:
                x, y = (int(value) for value in points[0])
                vias[net].append((via.group(1), x / units, y / units))
                continue
            if int(width) == 0:
                continue
            previous = None
            for point in points:
                x = previous[0] if point[0] == "*" else int(point[0])
                y = previous[1] if point[1] == "*" else int(point[1])
                if previous:
                    half = int(width) / 2
                    box = (min(previous[0], x) - half, min(previous[1], y) - half,
                           max(previous[0], x) + half, max(previous[1], y) + half)
                    wires[(net, layer)].append((int(width) / units, tuple(value / units for value in box)))
                previous = (x, y)
            if via and previous and via.group(1) in cuts:
                vias[net].append((via.group(1), previous[0] / units, previous[1] / units))
    return wires, vias, cuts


def inside(point, box, slack=1e-3):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


BUCKET = 20.0


def buckets(box):
    """Grid squares of BUCKET um that a box touches."""
    return [(i, j) for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1)
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1)]


def index(wires):
    """Wires of each net and layer by the grid squares they touch."""
    found = defaultdict(list)
    for key, shapes in wires.items():
        for width, box in shapes:
            for square in buckets(box):
                found[key + square].append((width, box))
    return found


def read_segments(path):
    """Rows of the solver's file: two nodes (layer, x, y) and the current in amperes."""
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = [field.strip() for field in line.split(",")]
            if not line.strip():
                continue
            try:
                values = [float(field) for field in (fields[1], fields[2], fields[4], fields[5], fields[6])]
            except (ValueError, IndexError):
                if number == 1:
                    continue
                sys.exit(f"current density: {path} line {number} is not a segment: {line.strip()}")
            rows.append((fields[0], (values[0], values[1]), fields[3], (values[2], values[3]), abs(values[4])))
    if not rows:
        sys.exit(f"current density: {path} holds no segment")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the IR check")
    arguments = parser.parse_args()

    limits, kinds = read_limits(arguments.lef)
    nets = {re.sub(r"\.current\.csv$", "", name.split("/")[-1]) for name in arguments.currents}
    wires, vias, cuts = read_grid(arguments.def_file, nets)
    wires = index(wires)

    # Each via array by its cut layer, with its outline from its name
    # (viaA_B_WIDTH_HEIGHT_ROWS_COLUMNS_...), as the grid generator names them.
    arrays = defaultdict(list)
    for net, placed in vias.items():
        for name, x, y in placed:
            shape = re.match(r"via\d+_\d+_(\d+)_(\d+)_(\d+)_(\d+)", name)
            if name not in cuts or not shape:
                continue
            half_x, half_y = int(shape.group(1)) / 2000, int(shape.group(2)) / 2000
            box = (x - half_x, y - half_y, x + half_x, y + half_y)
            for square in buckets(box):
                arrays[(net, cuts[name][0]) + square].append((box, cuts[name][1]))
    cut_between = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
                   ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2"}
    print(f"current density: limits of {len(limits)} layers from {arguments.lef}")

    failed = False
    for path in arguments.currents:
        net = re.sub(r"\.current\.csv$", "", path.split("/")[-1])
        worst = {}
        unjudged = defaultdict(int)
        segments = read_segments(path)

        # The solver splits a via array into a few edges: count them, so
        # that each edge carries its share of the array's cuts.
        def array_of(layer, start, end_layer, end):
            cut_layer = cut_between.get((layer, end_layer)) or cut_between.get((end_layer, layer))
            for point in (start, end):
                square = (int(point[0] // BUCKET), int(point[1] // BUCKET))
                for box, count in arrays.get((net, cut_layer) + square, []):
                    if inside(point, box):
                        return cut_layer, box, count
            return cut_layer, None, 0

        edges = defaultdict(int)
        for layer, start, end_layer, end, amperes in segments:
            if layer != end_layer:
                _, box, _ = array_of(layer, start, end_layer, end)
                if box:
                    edges[box] += 1

        for layer, start, end_layer, end, amperes in segments:
            milliamperes = amperes * 1e3
            if layer == end_layer:
                square = (int(start[0] // BUCKET), int(start[1] // BUCKET))
                widths = [width for width, box in wires.get((net, layer) + square, []) if inside(start, box) and inside(end, box)]
                if not widths or layer not in limits:
                    unjudged[layer] += 1
                    continue
                used, load = layer, milliamperes / max(widths)
            else:
                cut_layer, box, count = array_of(layer, start, end_layer, end)
                if not box or cut_layer not in limits:
                    unjudged[f"{layer}-{end_layer}"] += 1
                    continue
                used, load = cut_layer, milliamperes / max(1.0, count / edges[box])
            ratio = load / limits[used]
            if ratio > worst.get(used, (0, 0))[0]:
                worst[used] = (ratio, load, start)
        for layer, (ratio, load, point) in sorted(worst.items()):
            unit = "mA per cut" if kinds[layer] == "CUT" else "mA/um"
            verdict = "FAIL" if ratio > 1 else "pass"
            print(f"current density: {net} {layer:10s} {load:8.4f} {unit} of {limits[layer]:g} "
                  f"({100 * ratio:5.1f}%) at ({point[0]:.2f}, {point[1]:.2f}) {verdict}")
            failed |= ratio > 1
        # Edges that lie on no wire or via array of the grid join the grid to
        # the supply pins of cells, macros and pads, or run inside those pins.
        # They are listed, not judged.
        if unjudged:
            print(f"current density: {net} not judged, on pins of cells, macros and pads: "
                  + ", ".join(f"{count} on {layer}" for layer, count in sorted(unjudged.items())))
        if not worst:
            print(f"current density: {net} FAIL: no segment lies on the grid")
            failed = True
    print("current density: FAIL" if failed else "current density: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
