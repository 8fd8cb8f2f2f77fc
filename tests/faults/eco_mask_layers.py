# A copy of a fixed top's GDS with one box added on poly (66/20) and one on met5 (72/20), for the
# mask list of a metal-only fix. Both boxes are 1 um squares in the top cell, 10 um inside its
# lower-left corner.
import os
import sys

import klayout.db as kdb

source, folder = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
corner = top.bbox().to_dtype(layout.dbu).p1
for layer, datatype, offset in ((66, 20, 10.0), (72, 20, 12.0)):
    box = kdb.DBox(corner.x + offset, corner.y + 10.0, corner.x + offset + 1.0, corner.y + 11.0)
    top.shapes(layout.layer(layer, datatype)).insert(box)
    print(f"eco_mask_layers: {layer}/{datatype} box {box} in {top.name}")

os.makedirs(folder, exist_ok=True)
layout.write(os.path.join(folder, "eco_mask_layers.gds"))
