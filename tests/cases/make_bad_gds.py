#!/usr/bin/env python3
# ==============================================================================
# make_bad_gds.py          Copy of a GDS with one shape on a base layer
# ==============================================================================
"""Write a copy of a GDS with one rectangle added on the active layer (11/0)
at the centre of the top cell, for the mask comparison's bad case."""

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.bbox()
centre = box.center()
active = layout.layer(11, 0)
top.shapes(active).insert(db.Box(centre.x, centre.y, centre.x + 200, centre.y + 200))
layout.write(target)
print(f"added a 0.2 x 0.2 um rectangle on layer 11/0 at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um")
