# ======================================================================
# make_gds.py  block GDS with two TopMetal2 straps
# ======================================================================

import sys

import klayout.db as db

# GDS layers as the kit's KLayout layer properties give them
METAL1    = (8, 0)
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)
TEXT      = (134, 25)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rse")
strap = layout.create_cell("strap")

top.shapes(layout.layer(*METAL1)).insert(db.DBox(0.0, 0.0, 60.0, 120.0))
top.shapes(layout.layer(*TOPMETAL1)).insert(db.DBox(2.0, 0.0, 5.2, 120.0))

# Two 10 um straps 4 um apart over a 100 um run, which breaks TM2.bR
strap.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(0.0, 0.0, 10.0, 100.0))
for x in (10.0, 24.0):
    top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(x, 10.0)))
top.shapes(layout.layer(*TEXT)).insert(db.DText("VDD", 15.0, 60.0))

layout.write(sys.argv[1])
