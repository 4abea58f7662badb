# Seal ring, fill layers and cells of the handed-off GDS
import collections
import re
import sys

import pya

# fill shapes of the kit, as layer/datatype
FILL = collections.OrderedDict([
    ("Activ", (1, 22)), ("GatPoly", (5, 22)), ("Metal1", (8, 22)), ("Metal2", (10, 22)), ("Metal3", (30, 22)),
    ("Metal4", (50, 22)), ("Metal5", (67, 22)), ("TopMetal1", (126, 22)), ("TopMetal2", (134, 22)),
])

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
lines = [f"# {gds}, top cell {top.name}, written by scripts/gds_layers.py"]
print(f"gds layers: read {gds}, top cell {top.name}", flush=True)

# seal ring cell under the top
seal = [cell.name for cell in layout.each_cell() if cell.name.lower() == "sealring"]
lines.append(f"{'present' if seal else 'missing'} seal ring")

# fill shapes per layer, through the hierarchy
for name, (number, datatype) in FILL.items():
    index = layout.find_layer(number, datatype)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    lines.append(f"{'present' if count else 'missing'} fill {name} {number}/{datatype} {count} shapes")

# Cells placed in the top cell against the final DEF's components, so that
# a GDS streamed from another layout is caught.
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
listed = collections.Counter()
component = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+\+")
inside = False
with open(definition) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                listed[match.group(1)] += 1
library = re.compile(r"^(sg13g2_|RM_IHPSG13_|bondpad_)")
masters = set(listed) | {master for master in placed if library.match(master)}
differing = [master for master in masters if placed[master] != listed[master]]
for master in sorted(differing):
    lines.append(f"missing cells {master}: {listed[master]} in the DEF, {placed[master]} in the GDS")
lines.append(f"{'missing' if differing else 'present'} cells: {sum(listed.values())} components of the DEF "
             f"{'differ' if differing else 'all placed'} in the GDS")

with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"gds layers: wrote {output}")
sys.exit(0)
