#!/usr/bin/env python3
# ------------------------------------------------------------------
# move_cell.py : deliberate test bug, one cell moved in a GDS
# ------------------------------------------------------------------

import sys

import klayout.db as kdb

path = sys.argv[1]
layout = kdb.Layout()
layout.read(path)
top = layout.cell("efu")

# the first standard cell, moved one site to the right
for instance in top.each_inst():
    if instance.cell.name.endswith("_ASAP7_75t_L"):
        instance.transform(kdb.DTrans(0.054, 0.0))
        print("moved %s by one site" % instance.cell.name)
        break
layout.write(path)
