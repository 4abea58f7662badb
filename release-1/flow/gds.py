# GDS of the routed chip
import glob
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = os.environ["MACROS"].split()

# views the layout was made with
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{macro}.lef") for macro in macros]

# cell layouts: cells, pads and bond pads as the flow platform holds them
layouts = [os.path.join(platform, "gds", name) for name in
           ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
# A memory's layout in the flow platform, where it has one, comes first, as in sign-off.
for macro in macros:
    shipped = os.path.join(platform, "gds", f"{macro}.gds")
    layouts.append(shipped if os.path.exists(shipped) else os.path.join(kit, "sg13g2_sram", "gds", f"{macro}.gds"))

# read the DEF with wires, vias, pins and labels, but no outlines or blockages
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_fills = True
options.lefdef_config = config

chip = pya.Layout()
chip.dbu = 0.001
chip.read(def_file := globals()["def"], options)
top = chip.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# replace each cell's abstract by its layout
library = pya.Layout()
for path in layouts:
    library.read(path)
    print(f"gds: cell layouts from {path}")
replaced = 0
missing = []
for cell in list(chip.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.is_empty() or not cell.child_instances() and cell.bbox().empty():
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print(f"gds: {replaced} cells given their layout")

# Cells from the DEF that are no via and have no layout would stream as
# bare LEF shapes, which the decks would read as wrong devices.
used = {chip.cell(index).name for index in top.called_cells()}
missing = [name for name in missing if name in used]
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(globals()["output"], save)
print(f"gds: wrote {globals()['output']}")
