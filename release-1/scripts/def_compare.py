#!/usr/bin/env python3
"""Cell and net changes between two DEFs"""

import argparse
import os
import re
import sys
import time

# physical-only cells that the flow removes and inserts again
FILLER_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r'"[^"]*"|\S+')

# Options that carry nothing compared here. Each is skipped up to the
# next "+" or the statement's end; any other option is an error.
COMPONENT_SKIPPED = {"SOURCE", "EQMASTER", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY", "MASKSHIFT"}
NET_SKIPPED = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "XTALK", "ESTCAP", "FIXEDBUMP",
               "FREQUENCY", "ORIGINAL", "PATTERN", "SHIELDNET"}
SPECIAL_SKIPPED = NET_SKIPPED | {"VOLTAGE"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def progress(text):
    print(f"def compare: {text}", flush=True)


def section(text, name, path):
    """Tokens of one section, after checking its count of statements."""
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise DefError(f"{path}: no {name} section")
    body = match.group(2)
    tokens = TOKEN.findall(body) if '"' in body else body.split()
    return int(match.group(1)), tokens


def statements(tokens, path, name):
    """Yield each statement's tokens after its leading '-', without the ';'."""
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] != "-":
            raise DefError(f"{path}: {name}: expected '-' but found '{tokens[index]}'")
        try:
            end = tokens.index(";", index)
        except ValueError:
            raise DefError(f"{path}: {name}: statement '{tokens[index + 1]}' has no ';'") from None
        yield tokens[index + 1:end]
        index = end + 1


def skip_option(words, index):
    while index < len(words) and words[index] != "+":
        index += 1
    return index


def point(words, index, previous, where):
    """Read '( x y [ext] )' from index at '('; '*' repeats the previous coordinate."""
    if words[index] != "(":
        raise DefError(f"{where}: expected '(' but found '{words[index]}'")
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"{where}: bad point '{' '.join(words[index:close + 1])}'")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError(f"{where}: '*' with no point before it")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), close + 1


def read_components(text, path):
    declared, tokens = section(text, "COMPONENTS", path)
    cells = {}
    for words in statements(tokens, path, "COMPONENTS"):
        if len(words) < 2:
            raise DefError(f"{path}: COMPONENTS: short statement '{' '.join(words)}'")
        name, master = words[0], words[1]
        status = None
        place = None
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"{path}: component {name}: unparsed '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                (x, y, _), index = point(words, index, None, f"{path}: component {name}")
                orient = words[index]
                if orient not in ORIENTS:
                    raise DefError(f"{path}: component {name}: bad orientation '{orient}'")
                status = keyword
                place = (x, y, orient)
                index += 1
            elif keyword == "UNPLACED":
                status = keyword
            elif keyword in COMPONENT_SKIPPED:
                index = skip_option(words, index)
            else:
                raise DefError(f"{path}: component {name}: unknown option '+ {keyword}'")
        if name in cells:
            raise DefError(f"{path}: component {name} appears twice")
        cells[name] = (master, place, status)
    if len(cells) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} but holds {len(cells)}")
    return cells


def read_wiring(words, index, where, layer_to_via):
    """Normalized shapes of regular wiring from index up to the next '+'.

    A segment is kept with its ends in order, so that both directions of
    writing compare equal. A via inside a path changes the layer, which
    the DEF does not name, so later segments carry the via's name instead.
    """
    shapes = set()
    layer = None
    previous = None
    mask = None
    count = len(words)
    while index < count and words[index] != "+":
        word = words[index]
        if word == "NEW" or layer is None:
            if word == "NEW":
                index += 1
            layer = words[index]
            index += 1
            previous = None
            mask = None
            while index < count and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if words[index] == "TAPER" else 2
            continue
        if word == "(":
            here, index = point(words, index, previous, where)
            if previous is not None:
                ends = tuple(sorted((previous, here)))
                shapes.add(("wire", layer, mask) + ends)
            elif index >= count or words[index] in ("NEW", "+"):
                shapes.add(("point", layer, mask, here))
            previous = here
            mask = None
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "RECT":
            if previous is None:
                raise DefError(f"{where}: RECT with no point before it")
            values = words[index + 1:index + 7]
            if len(values) != 6 or values[0] != "(" or values[5] != ")":
                raise DefError(f"{where}: bad RECT")
            dx0, dy0, dx1, dy1 = (int(value) for value in values[1:5])
            x, y = previous[0], previous[1]
            shapes.add(("rect", layer, mask, x + dx0, y + dy0, x + dx1, y + dy1))
            mask = None
            index += 7
        elif word == "VIRTUAL":
            here, index = point(words, index + 1, previous, where)
            shapes.add(("virtual", layer, previous, here))
            previous = here
        else:
            if previous is None:
                raise DefError(f"{where}: via {word} with no point before it")
            index += 1
            orient = None
            if index < count and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            shapes.add(("via", word, orient, mask, previous[0], previous[1]))
            mask = None
            if index < count and words[index] == "(":
                layer_to_via[0] += 1
                layer = f"{layer}>{word}"
    return shapes, index


def read_nets(text, path):
    declared, tokens = section(text, "NETS", path)
    nets = {}
    layer_to_via = [0]
    for words in statements(tokens, path, "NETS"):
        name = words[0]
        where = f"{path}: net {name}"
        pins = set()
        shapes = set()
        index = 1
        count = len(words)
        while index < count:
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                inside = words[index + 1:close]
                if len(inside) == 4 and inside[2:] == ["+", "SYNTHESIZED"]:
                    inside = inside[:2]
                if len(inside) != 2:
                    raise DefError(f"{where}: bad connection '{' '.join(words[index:close + 1])}'")
                pins.add((inside[0], inside[1]))
                index = close + 1
            elif word == "+":
                keyword = words[index + 1]
                index += 2
                if keyword in WIRING:
                    found, index = read_wiring(words, index, where, layer_to_via)
                    shapes |= found
                elif keyword in NET_SKIPPED:
                    index = skip_option(words, index)
                else:
                    raise DefError(f"{where}: unsupported option '+ {keyword}'")
            else:
                raise DefError(f"{where}: unparsed '{word}'")
        if name in nets:
            raise DefError(f"{path}: net {name} appears twice")
        nets[name] = (frozenset(pins), frozenset(shapes))
    if len(nets) != declared:
        raise DefError(f"{path}: NETS declares {declared} but holds {len(nets)}")
    return nets, layer_to_via[0]


def read_special_wiring(words, index, where):
    """Normalized shapes of one special wiring block, with width and shape type."""
    shapes = set()
    count = len(words)
    layer = words[index]
    width = words[index + 1]
    index += 2
    kind = None
    previous = None
    while index < count:
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if keyword == "SHAPE":
                kind = words[index + 2]
                index += 3
            elif keyword in ("STYLE", "MASK"):
                index += 3
            else:
                break
        elif word == "NEW":
            layer = words[index + 1]
            width = words[index + 2]
            index += 3
            kind = None
            previous = None
        elif word == "(":
            here, index = point(words, index, previous, where)
            if previous is not None:
                shapes.add(("wire", layer, width, kind) + tuple(sorted((previous, here))))
            previous = here
        elif word == "MASK":
            index += 2
        else:
            if previous is None:
                raise DefError(f"{where}: via {word} with no point before it")
            index += 1
            orient = None
            if index < count and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            array = None
            if index < count and words[index] == "DO":
                array = tuple(words[index + 1:index + 7])
                index += 7
            shapes.add(("via", word, orient, array, kind, previous[0], previous[1]))
    return shapes, index


def read_special_nets(text, path):
    declared, tokens = section(text, "SPECIALNETS", path)
    nets = {}
    for words in statements(tokens, path, "SPECIALNETS"):
        name = words[0]
        where = f"{path}: special net {name}"
        pins = set()
        shapes = set()
        index = 1
        count = len(words)
        while index < count:
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                pins.add(tuple(words[index + 1:close]))
                index = close + 1
            elif word == "+":
                keyword = words[index + 1]
                index += 2
                if keyword in ("ROUTED", "FIXED", "COVER"):
                    found, index = read_special_wiring(words, index, where)
                    shapes |= found
                elif keyword == "SHIELD":
                    found, index = read_special_wiring(words, index + 1, where)
                    shapes |= found
                elif keyword in ("RECT", "POLYGON", "VIA"):
                    end = skip_option(words, index)
                    shapes.add((keyword,) + tuple(words[index:end]))
                    index = end
                elif keyword in SPECIAL_SKIPPED:
                    index = skip_option(words, index)
                else:
                    raise DefError(f"{where}: unsupported option '+ {keyword}'")
            else:
                raise DefError(f"{where}: unparsed '{word}'")
        nets[name] = (frozenset(pins), frozenset(shapes))
    if len(nets) != declared:
        raise DefError(f"{path}: SPECIALNETS declares {declared} but holds {len(nets)}")
    return nets


def read_def(path):
    started = time.monotonic()
    if not os.path.isfile(path):
        raise DefError(f"no file {path}")
    progress(f"reading {path} ({os.path.getsize(path) / 1e6:.0f} MB)")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    design = {"units": int(units.group(1))}
    design["cells"] = read_components(text, path)
    design["nets"], design["via_turns"] = read_nets(text, path)
    design["special"] = read_special_nets(text, path)
    fillers = {}
    for master, _, _ in design["cells"].values():
        if FILLER_MASTER.match(master):
            fillers[master] = fillers.get(master, 0) + 1
    masters = ", ".join(f"{master} {count}" for master, count in sorted(fillers.items())) or "none"
    progress(f"read {len(design['cells'])} components, {len(design['nets'])} nets, "
             f"{len(design['special'])} special nets in {time.monotonic() - started:.1f} s; fillers: {masters}")
    return design


def compare_cells(start, final):
    """Cell changes, each class split into logic cells and fillers."""
    changes = {}
    for kind in ("added", "removed", "resized", "moved"):
        changes[kind] = ([], [])
    status = []

    def add(kind, master, entry):
        changes[kind][1 if FILLER_MASTER.match(master) else 0].append(entry)

    for name, (master, place, state) in start.items():
        if name not in final:
            add("removed", master, (name, master))
            continue
        new_master, new_place, new_state = final[name]
        if new_master != master:
            add("resized", master, (name, f"{master} -> {new_master}"))
        if new_place != place:
            add("moved", master, (name, f"{place} -> {new_place}"))
        if new_state != state:
            status.append((name, f"{state} -> {new_state}"))
    for name, (master, _, _) in final.items():
        if name not in start:
            add("added", master, (name, master))
    return changes, status


def compare_nets(start, final):
    """Nets whose wiring differs, by class, and start nets with other pins but the same wiring."""
    classes = {"new": [], "removed": [], "pins": [], "wiring": []}
    pins_only = []
    unrouted_new = 0
    for name, (pins, shapes) in final.items():
        if name not in start:
            classes["new"].append((name, f"{len(pins)} pins"))
            if not shapes:
                unrouted_new += 1
            continue
        start_pins, start_shapes = start[name]
        if pins != start_pins:
            gained = len(pins - start_pins)
            lost = len(start_pins - pins)
            if shapes != start_shapes:
                classes["pins"].append((name, f"+{gained} -{lost} pins"))
            else:
                pins_only.append((name, f"+{gained} -{lost} pins, same wiring"))
        elif shapes != start_shapes:
            gained = len(shapes - start_shapes)
            lost = len(start_shapes - shapes)
            classes["wiring"].append((name, f"+{gained} -{lost} shapes"))
    for name in start:
        if name not in final:
            classes["removed"].append((name, ""))
    return classes, pins_only, unrouted_new


def compare_special(start, final):
    changed = []
    for name in sorted(set(start) | set(final)):
        if name not in start:
            changed.append((name, "new"))
        elif name not in final:
            changed.append((name, "removed"))
        elif start[name] != final[name]:
            what = [part for part, same in (("pins", start[name][0] == final[name][0]),
                                            ("wiring", start[name][1] == final[name][1])) if not same]
            changed.append((name, "other " + " and ".join(what)))
    return changed


# --expect keys and what they count; the cell keys leave fillers out
FIGURES = {
    "added": "cells added", "removed": "cells removed", "resized": "cells resized", "moved": "cells moved",
    "filler_added": "fillers added", "filler_removed": "fillers removed",
    "filler_resized": "fillers resized", "filler_moved": "fillers moved",
    "rerouted": "nets rerouted", "nets_new": "new nets", "nets_removed": "removed nets",
    "nets_pins": "start nets with other pins", "nets_wiring": "start nets with the same pins and other wiring",
    "special": "special nets changed",
}


def parse_expect(text):
    expected = {}
    for item in text.split(","):
        key, _, value = item.partition("=")
        key = key.strip()
        if key not in FIGURES or not value.strip().isdigit():
            raise DefError(f"bad --expect item '{item}'; keys: {', '.join(FIGURES)}")
        expected[key] = int(value)
    return expected


def main():
    parser = argparse.ArgumentParser(description="Count cell and net changes between a start DEF and a final DEF.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--expect", help="comma-separated KEY=COUNT, e.g. added=0,removed=0,resized=0,moved=0")
    parser.add_argument("--list", help="file to write every changed cell and net into, by class")
    arguments = parser.parse_args()
    started = time.monotonic()

    try:
        expected = parse_expect(arguments.expect) if arguments.expect else {}
        start = read_def(arguments.start)
        final = read_def(arguments.final)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"def compare: ERROR: {error}", file=sys.stderr)
        print("def compare: ERROR")
        return 2
    if start["units"] != final["units"]:
        print(f"def compare: ERROR: units differ ({start['units']} and {final['units']} per micron)", file=sys.stderr)
        return 2

    # compare cells
    cells, status = compare_cells(start["cells"], final["cells"])
    figures = {}
    for kind in ("added", "removed", "resized", "moved"):
        logic, fillers = cells[kind]
        figures[kind] = len(logic)
        figures[f"filler_{kind}"] = len(fillers)
        progress(f"cells {kind} {len(logic)}, fillers {kind} {len(fillers)}")
    progress(f"cells with another placement status {len(status)}")

    # compare nets
    nets, pins_only, unrouted_new = compare_nets(start["nets"], final["nets"])
    figures["nets_new"] = len(nets["new"])
    figures["nets_removed"] = len(nets["removed"])
    figures["nets_pins"] = len(nets["pins"])
    figures["nets_wiring"] = len(nets["wiring"])
    figures["rerouted"] = sum(len(items) for items in nets.values())
    progress(f"nets rerouted {figures['rerouted']}: new {figures['nets_new']} ({unrouted_new} of them unrouted), "
             f"removed {figures['nets_removed']}, other pins {figures['nets_pins']}, "
             f"same pins and other wiring {figures['nets_wiring']}")
    progress(f"start nets with other pins but the same wiring {len(pins_only)} (not in nets rerouted)")
    for label, design in (("start", start), ("final", final)):
        if design["via_turns"]:
            progress(f"{label}: {design['via_turns']} paths change layer at a via, "
                     "so their later segments are keyed by the via's name")

    # compare special nets apart
    special = compare_special(start["special"], final["special"])
    figures["special"] = len(special)
    progress(f"special nets changed {len(special)} (not in nets rerouted)")

    # write the list
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(f"# def_compare.py {arguments.start} {arguments.final}: class name detail\n")
            for kind in ("added", "removed", "resized", "moved"):
                for label, entries in zip((f"cell_{kind}", f"filler_{kind}"), cells[kind]):
                    for name, detail in sorted(entries):
                        handle.write(f"{label} {name} {detail}\n")
            for name, detail in sorted(status):
                handle.write(f"cell_status {name} {detail}\n")
            for kind, entries in nets.items():
                for name, detail in sorted(entries):
                    handle.write(f"net_{kind} {name} {detail}\n".rstrip() + "\n")
            for name, detail in sorted(pins_only):
                handle.write(f"net_pins_same_wiring {name} {detail}\n")
            for name, detail in special:
                handle.write(f"special {name} {detail}\n")
        progress(f"list written to {arguments.list}")

    # check expectations
    failed = 0
    for key, value in expected.items():
        verdict = "PASS" if figures[key] == value else "FAIL"
        failed += verdict == "FAIL"
        progress(f"expect {key}={value}: {FIGURES[key]} {figures[key]}, {verdict}")
    progress(f"done in {time.monotonic() - started:.1f} s")
    if expected:
        print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
