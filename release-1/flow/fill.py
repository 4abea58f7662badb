# Fill of the sealed chip
#
# klayout -b -r flow/fill.py -rd input=SEALED.gds -rd part=PART -rd output=PART.gds
#
# PART is activ (Activ and GatPoly) or one of Metal1 to Metal5; each part
# runs on its own and writes only its fill, into a top cell of the chip's
# name, which flow/fill_merge.py adds to the chip.
#
# Activ and GatPoly fill go only where no cell stands: in the band between
# core and pad ring, in the macro halos and in the channels without rows.
# Metal fill goes on Metal1 to Metal5 around the wires and the pad cells'
# own metal, outside the bond pads, and on Metal1 to Metal4 outside the
# macros, whose outlines block those layers. Every fill shape is an
# instance in the top cell.
import sys
import time

import pya

start = time.time()


def report(message):
    print(f"fill: {time.time() - start:6.1f} s  {message}", flush=True)


layout = pya.Layout()
layout.read(globals()["input"])
top = layout.top_cell()
dbu = layout.dbu
part = globals()["part"]
report(f"read {globals()['input']}, top cell {top.name}, part {part}")

# the fill goes into a layout of its own
fill_layout = pya.Layout()
fill_layout.dbu = dbu
fill_top = fill_layout.create_cell(top.name)


def um(value):
    return int(round(value / dbu))


def area(region):
    return region.area() * dbu * dbu


# outlines of the top's instances, by kind
macros = pya.Region()
pads = pya.Region()
bond_pads = pya.Region()
cells = pya.Region()
# The masters of each kind, which the metal fill leaves out of its search
# where their outlines keep the fill away anyway. A pad's own subcells have
# names like a row cell's, so the masters are taken by index.
macro_masters = set()
bond_pad_masters = set()
row_masters = set()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA") or "_VIA" in name or name == "sealring":
        continue
    box = inst.bbox()
    cells.insert(box)
    if name.startswith("RM_IHPSG13"):
        macros.insert(box)
        macro_masters.add(inst.cell_index)
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        pads.insert(box)
    elif name.startswith("bondpad"):
        bond_pads.insert(box)
        bond_pad_masters.add(inst.cell_index)
    else:
        row_masters.add(inst.cell_index)
for region in (macros, pads, bond_pads, cells):
    region.merge()
report(f"outlines: macros {area(macros):,.0f} um2, pads {area(pads):,.0f} um2, bond pads {area(bond_pads):,.0f} um2, "
       f"all cells {area(cells):,.0f} um2")

# Keep fill 4 um inside the seal ring's inner edge.
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
seal.merge()
inside = seal.holes()
inside.merge()
if inside.is_empty():
    print("fill: no seal ring found")
    sys.exit(1)
inside = inside.sized(-um(4.0))
report(f"inside the seal ring: {area(inside):,.0f} um2")


# Flatten a layer's shapes, every datatype given, leaving out the cells
# whose outlines the fill keeps clear of anyway.
def shapes(number, datatypes, skipped=()):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        for pattern in skipped:
            iterator.unselect_cells(pattern)
        region.insert(iterator)
    region.merge()
    return region


# one fill cell of a few boxes, each (layer, datatype, half width, half height)
def fill_cell(name, boxes):
    cell = fill_layout.create_cell(name)
    for number, datatype, half_width, half_height in boxes:
        cell.shapes(fill_layout.layer(number, datatype)).insert(
            pya.Box(-um(half_width), -um(half_height), um(half_width), um(half_height)))
    return cell


# Place a fill cell on a square grid of the given pitch over a region and
# return what it left unfilled.
def place(region, cell, pitch):
    half = um(pitch / 2)
    footprint = pya.Box(-half, -half, half, half)
    step = um(pitch)
    parts = pya.Region()
    polygons = pya.Region()
    fill_top.fill_region(region, cell.cell_index(), footprint, pya.Vector(step, 0), pya.Vector(0, step),
                    pya.Point(0, 0), parts, pya.Vector(0, 0), polygons)
    count = sum(parent.child_inst().cell_inst.size() for parent in cell.each_parent_inst())
    report(f"{cell.name}: {count:,} placed")
    return parts + polygons


# Activ and GatPoly: squares of Activ with a smaller square of GatPoly on
# each, 2 um from any cell outline. Only the cells hold NWell and devices.
if part == "activ":
    feol_region = inside - cells.sized(um(2.0))
    report(f"Activ and GatPoly fill region: {area(feol_region):,.0f} um2")
    active_cell = fill_cell("ARG_FILL_ACTIV", [(1, 22, 1.7, 1.7), (5, 22, 1.5, 1.5)])
    place(feol_region, active_cell, 5.0)

# Metal1 to Metal5: 1 um squares on a square grid of 1.45 um, each at
# least 0.5 um from drawn metal of that layer, which keeps the kit's
# wide-metal spacing beside the straps and rings. Neighbouring squares
# stand 0.45 um apart, above the kit's filler space of 0.42 um (M1Fil.b to
# M5Fil.b in its extra rules); the earlier grid of 1.3 um (1.4 on Metal1)
# left 0.3 um and broke that rule. The die is filled in tiles of 100
# pitches whose edges fall on the squares' footprints, so no square is lost
# at a tile edge and each tile's region stays small.
metal_layers = {"Metal1": (8, 1.0, 1.45), "Metal2": (10, 1.0, 1.45), "Metal3": (30, 1.0, 1.45),
                "Metal4": (50, 1.0, 1.45), "Metal5": (67, 1.0, 1.45)}
no_metal_fill = shapes(160, [0])
if part not in metal_layers and part != "activ":
    print(f"fill: unknown part {part}")
    sys.exit(1)
die = top.bbox()
for name, (number, size, pitch) in metal_layers.items():
    if name != part:
        continue
    tile = um(100 * pitch)
    tiles = [pya.Box(x, y, x + tile, y + tile) for y in range(0, die.top, tile) for x in range(0, die.right, tile)]
    allowed = inside - bond_pads.sized(um(1.0)) - no_metal_fill
    if number != 67:
        allowed -= macros.sized(um(1.0))

    # The rows' cells hold Metal1 of their own, so Metal1 fill keeps clear
    # of it; they hold no higher metal. The pad cells' metal counts on
    # every layer, since the fill also goes between it.
    skipped = set(bond_pad_masters)
    if number != 8:
        skipped |= row_masters
    if number != 67:
        skipped |= macro_masters
    skipped = sorted(skipped)
    indexes = [layout.find_layer(number, datatype) for datatype in (0, 2, 23)]
    indexes = [index for index in indexes if index is not None]
    square = fill_cell(f"ARG_FILL_{name.upper()}", [(number, 22, size / 2, size / 2)])
    half = um(pitch / 2)
    footprint = pya.Box(-half, -half, half, half)
    halo = um(0.5 - (pitch - size) / 2)
    for box in tiles:
        region = allowed & pya.Region(box)
        if region.is_empty():
            continue
        drawn = pya.Region()
        search = box.enlarged(um(2.0), um(2.0))
        for index in indexes:
            iterator = top.begin_shapes_rec_touching(index, search)
            iterator.unselect_cells(skipped)
            drawn.insert(iterator)
        region -= drawn.sized(halo)
        fill_top.fill_region(region, square.cell_index(), footprint, pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)),
                             pya.Point(half, half))
    placed = sum(parent.child_inst().cell_inst.size() for parent in square.each_parent_inst())
    report(f"{name}: {placed:,} squares of {size} um, {placed * size * size / 1e6:.3f} mm2 of fill")

save = pya.SaveLayoutOptions()
save.write_context_info = False
fill_layout.write(globals()["output"], save)
report(f"wrote {globals()['output']}")
