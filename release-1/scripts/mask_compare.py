# Mask layers of two GDS files, layer by layer
import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import pya

start = time.time()
lines = []


def say(message):
    print(f"mask compare: {time.time() - start:6.1f} s  {message}", flush=True)


def finish(verdict):
    lines.append(verdict)
    say(verdict)
    if globals().get("report"):
        with open(globals()["report"], "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(0 if verdict == "masks: PASS" else 1)


# A metal-only ECO may change only Metal1 to Metal5, TopMetal1 and TopMetal2
# (any datatype, fill too) and Via1 to Via4, TopVia1 and TopVia2; every other
# layer, one the kit does not name too, is base.
def kind(name):
    stem = name.split(".")[0]
    if re.fullmatch(r"Metal[1-5]|TopMetal[12]", stem):
        return "metal"
    if re.fullmatch(r"Via[1-4]|TopVia[12]", stem):
        return "via"
    return "base"


# Read the layer names from the kit's layer properties.
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
names = {}
try:
    for node in tree.parse(kit).iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)", (node.findtext("source") or "").split("@")[0].strip())
        if match and node.findtext("name"):
            names[(int(match[1]), int(match[2]))] = node.findtext("name")
except (OSError, tree.ParseError) as error:
    finish(f"masks: FAIL: cannot read the kit's layer names {kit}: {error}")
if not names:
    finish(f"masks: FAIL: no layer names in {kit}")

# Read both files, each with one top cell.
layouts = []
for side in ("before", "after"):
    path = globals().get(side)
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        finish(f"masks: FAIL: cannot read {side} {path}: {error}")
    if len(layout.top_cells()) != 1:
        finish(f"masks: FAIL: {side} {path} has {len(layout.top_cells())} top cells, not one")
    layouts.append(layout)
    say(f"read {side} {path}, top cell {layout.top_cell().name}, {layout.cells()} cells")
tops = [layout.top_cell() for layout in layouts]
if layouts[0].dbu != layouts[1].dbu:
    finish(f"masks: FAIL: database units differ, {layouts[0].dbu} and {layouts[1].dbu} um")
dbu = layouts[0].dbu

lines.append(f"# {globals()['before']} against {globals()['after']}, written by scripts/mask_compare.py")
problems = []
lines.append(f"top cell: {tops[0].name} / {tops[1].name}: {'same' if tops[0].name == tops[1].name else 'differs'}")
if tops[0].name != tops[1].name:
    problems.append("top cell name differs")
outlines = [top.dbbox() for top in tops]
lines.append(f"die outline: {outlines[0]} / {outlines[1]} um: {'same' if outlines[0] == outlines[1] else 'differs'}")
if outlines[0] != outlines[1]:
    problems.append("die outline differs")

# Compare every layer of either file: the flat shapes of the top cell as
# an XOR in deep mode, and the texts as small boxes that carry their string.
# The store holds all cells, so that the two hierarchies are mapped once.
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
store = pya.DeepShapeStore()
store.threads = 4
store.wants_all_cells = True
same_string = pya.Region.SamePropertiesConstraint
lines.append(f"{'layer':<20} {'gds':>7} {'before':>9} {'after':>9} {'xor um2':>12}  {'result':<7} class")
differing = []
for number, datatype in keys:
    name = names.get((number, datatype), "-")
    regions, texts = [], []
    for layout, top in zip(layouts, tops):
        index = layout.layer(number, datatype)
        regions.append(pya.Region(top.begin_shapes_rec(index), store))
        texts.append(pya.Texts(top.begin_shapes_rec(index), store))
    xor = regions[0] ^ regions[1]
    counts = [region.count() + text.count() for region, text in zip(regions, texts)]
    same = xor.is_empty()
    if texts[0].count() or texts[1].count():
        boxes = [text.polygons(1, "string") for text in texts]
        same = same and boxes[0].not_(boxes[1], same_string).is_empty() and boxes[1].not_(boxes[0], same_string).is_empty()
    row = (f"{name:<20} {f'{number}/{datatype}':>7} {counts[0]:>9} {counts[1]:>9} {xor.area() * dbu * dbu:>12.3f}  "
           f"{'same' if same else 'differs':<7} {kind(name)}")
    lines.append(row)
    say(row)
    if not same:
        differing.append((f"{name} {number}/{datatype}", kind(name)))

lines.append(f"differing layers: {', '.join(layer for layer, _ in differing) or 'none'}")
base = [layer for layer, layer_kind in differing if layer_kind == "base"]
if base:
    problems.append(f"base layer{'s' if len(base) > 1 else ''} {', '.join(base)} differ{'' if len(base) > 1 else 's'}")
finish(f"masks: FAIL: {'; '.join(problems)}" if problems else "masks: PASS")
