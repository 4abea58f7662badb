# Chip with its fill
#
# klayout -b -r flow/fill_merge.py -rd input=SEALED.gds -rd parts="A.gds B.gds" -rd output=FILLED.gds
import sys
import pya

layout = pya.Layout()
layout.read(globals()["input"])
name = layout.top_cell().name

# Each part holds a top cell of the chip's name with its fill instances,
# which reading adds to the chip's top cell.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in globals()["parts"].split():
    layout.read(path, options)
    print(f"fill merge: added {path}", flush=True)
if len(layout.top_cells()) != 1 or layout.top_cell().name != name:
    print(f"fill merge: top cells after the merge: {[cell.name for cell in layout.top_cells()]}")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(globals()["output"], save)
print(f"fill merge: wrote {globals()['output']}")
