# Fill figures of a chip GDS
#
# klayout -b -r scripts/fill_figures.py -rd gds=CHIP.gds [-rd windows=all|"X,Y X,Y ..."]
#
# Prints, for the die and for each 800 um density window, how much is
# macro, cell rows and free area, and the density of each fill layer.
import sys

import pya

WINDOW = 800.0
STEP = 400.0

# layers whose density the kit's rules bound, drawn and filler datatypes
LAYERS = {
    "Activ": (1, [0, 22]),
    "GatPoly": (5, [0, 22]),
    "Metal1": (8, [0, 22]),
    "Metal2": (10, [0, 22]),
    "Metal3": (30, [0, 22]),
    "Metal4": (50, [0, 22]),
    "Metal5": (67, [0, 22]),
}

layout = pya.Layout()
layout.read(globals()["gds"])
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
print(f"fill figures: {globals()['gds']}, top {top.name}, die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um")


# sort the top's instances by kind
def kind(name):
    if name.startswith("RM_IHPSG13"):
        return "macro"
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        return "pad"
    if name.startswith("sg13g2_"):
        return "row"
    return "other"


regions = {"macro": pya.Region(), "pad": pya.Region(), "row": pya.Region(), "other": pya.Region()}
for inst in top.each_inst():
    regions[kind(inst.cell.name)].insert(inst.bbox())
for name in regions:
    regions[name].merge()
cells = regions["macro"] + regions["pad"] + regions["row"]
cells.merge()

# free area: inside the seal ring's inner edge, outside every cell
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
seal.merge()
inner = seal.holes() if not seal.holes().is_empty() else pya.Region(die)
inner.merge()
free = inner - cells


def area(region):
    return region.area() * dbu * dbu


die_area = die.width() * die.height() * dbu * dbu
print(f"fill figures: die {die_area:,.0f} um2, macro {area(regions['macro']):,.0f}, rows {area(regions['row']):,.0f}, "
      f"pads {area(regions['pad']):,.0f}, free {area(free):,.0f} ({100 * area(free) / die_area:.1f}%)")


# Sum a layer's merged area inside a box, from the shapes that touch it
def layer_area(number, datatypes, box):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    region &= pya.Region(box)
    return area(region)


# global density, in tiles of 400 um
tiles = []
for y in range(0, die.top, int(400 / dbu)):
    for x in range(0, die.right, int(400 / dbu)):
        tiles.append(pya.Box(x, y, min(x + int(400 / dbu), die.right), min(y + int(400 / dbu), die.top)))
for name, (number, datatypes) in LAYERS.items():
    total = sum(layer_area(number, datatypes, box) for box in tiles)
    print(f"fill figures: {name:8s} {100 * total / die_area:5.2f}% of the die", flush=True)

if "windows" not in globals():
    sys.exit(0)


# the density windows: 800 um stepped by 400 from the die's lower left,
# plus a last row and column ending at the upper and right edges
def starts(length):
    values = []
    position = 0.0
    while position + WINDOW <= length + 1e-6:
        values.append(position)
        position += STEP
    if values[-1] + WINDOW < length:
        values.append(length - WINDOW)
    return values


side_x = die.width() * dbu
side_y = die.height() * dbu
header = "window (um)          macro%  rows%  free%  " + "  ".join(f"{name:>7s}" for name in LAYERS)
print(f"fill figures: {header}")
if globals()["windows"] == "all":
    corners = [(x, y) for y in starts(side_y) for x in starts(side_x)]
else:
    corners = [tuple(float(value) for value in corner.split(",")) for corner in globals()["windows"].split()]
for x, y in corners:
    box = pya.Box(int(x / dbu), int(y / dbu), int((x + WINDOW) / dbu), int((y + WINDOW) / dbu))
    window = pya.Region(box)
    window_area = WINDOW * WINDOW
    shares = [100 * area(regions[name] & window) / window_area for name in ("macro", "row")]
    shares.append(100 * area(free & window) / window_area)
    densities = [100 * layer_area(number, datatypes, box) / window_area for number, datatypes in LAYERS.values()]
    print(f"fill figures: ({x:6.0f},{y:6.0f})  " + "  ".join(f"{value:5.1f}" for value in shares) + "  "
          + "  ".join(f"{value:7.1f}" for value in densities), flush=True)
