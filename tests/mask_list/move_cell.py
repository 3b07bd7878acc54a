#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_cell.py
# Copy of a GDS with one logic cell moved by one site
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# The first placed logic cell, so that base layers change
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie")):
        print(f"move_cell: {name} at {instance.dcplx_trans.disp} moved by 0.48 um")
        instance.transform(db.DTrans(0.48, 0.0))
        break
else:
    sys.exit("move_cell: no logic cell in the top cell")
layout.write(target)
