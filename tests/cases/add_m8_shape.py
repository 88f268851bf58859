#!/usr/bin/env python3
# ==============================================================================
# add_m8_shape.py : copy of a GDS with M8 and V7 shapes
# ==============================================================================

import sys

import klayout.db as db

# GDS layers of M8 and V7 in the kit's layer map
M8 = (80, 0)
V7 = (75, 0)

if len(sys.argv) != 3:
    sys.exit("usage: add_m8_shape.py GOOD.gds BAD.gds")
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.dbbox()
x, y = box.center().x, box.center().y
top.shapes(layout.layer(*M8)).insert(db.DBox(x, y, x + 2.0, y + 0.544))
top.shapes(layout.layer(*V7)).insert(db.DBox(x + 0.5, y + 0.2, x + 0.532, y + 0.232))
layout.write(sys.argv[2])
print(f"add_m8_shape: {sys.argv[2]} holds an M8 and a V7 shape at {x:.3f}, {y:.3f} um in {top.name}")
