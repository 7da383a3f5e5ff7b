#!/usr/bin/env python3
# ============================================================================
# gds_move_cell.py : a copy of a GDS with one standard-cell instance moved
# ============================================================================

# Bad input of the mask list's self-test: the first instance of an INVx1 cell
# in the top cell moves by one placement site (0.054 um), which changes base
# layers as a real cell move would.

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds_move_cell.py IN.gds OUT.gds")

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
moved = None
for instance in top.each_inst():
    if instance.cell.name.startswith("INVx1_ASAP7"):
        instance.transform(db.DTrans(0.054, 0.0))
        moved = instance.cell.name
        break
if moved is None:
    sys.exit("no INVx1 instance in the top cell")
layout.write(sys.argv[2])
print(f"moved one {moved} by 0.054 um")
