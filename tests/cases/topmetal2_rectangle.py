# ==============================================================================
# topmetal2_rectangle.py  Copy of a GDS with one rectangle added
# ==============================================================================

import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The rectangle goes on TopMetal2.drawing, or with "unknown" on a layer
# number that the kit does not use. With "empty" the copy keeps only an
# empty top cell.
if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["unknown"], ["empty"]):
    raise SystemExit("usage: topmetal2_rectangle.py IN_GDS OUT_GDS [unknown|empty]")
source, target = sys.argv[1:3]
variant = sys.argv[3] if len(sys.argv) == 4 else "topmetal2"

properties_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
sources = {}
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    if entry.findtext("name") and entry.findtext("source"):
        sources[entry.findtext("name")] = entry.findtext("source")
if "TopMetal2.drawing" not in sources:
    raise SystemExit(f"TopMetal2.drawing is not in {properties_file}")
if variant == "unknown":
    used = [int(value.split("/")[0]) for value in sources.values() if value.split("/")[0].isdigit()]
    layer = [max(used) + 1, 0]
else:
    layer = [int(part) for part in sources["TopMetal2.drawing"].split("/")]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

if variant == "empty":
    empty = db.Layout()
    empty.dbu = layout.dbu
    empty.create_cell(top.name)
    empty.write(target)
    print(f"{target}: empty top cell {top.name}")
    sys.exit(0)

# The rectangle sits one level down, so that only a check of the whole
# hierarchy finds it.
strap = layout.create_cell("added_strap")
width = int(round(10.0 / layout.dbu))
length = int(round(100.0 / layout.dbu))
strap.shapes(layout.layer(*layer)).insert(db.Box(0, 0, width, length))
centre = top.bbox().center()
top.insert(db.CellInstArray(strap.cell_index(), db.Trans(centre.x, centre.y)))

layout.write(target)
print(f"{target}: rectangle 10 x 100 um on {layer[0]}/{layer[1]} in cell added_strap at {centre.to_dtype(layout.dbu)} um")
