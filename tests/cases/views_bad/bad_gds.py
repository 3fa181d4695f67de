# ======================================================================
# bad_gds.py  writes a GDS that the views GDS check must fail
# ======================================================================

# The link SRAM is placed as an empty cell, as after a failed merge, the
# bank SRAM is missing and a stray second top cell is left in.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rse")
sram = layout.create_cell("RM_IHPSG13_2P_512x16_c2_bm_bist")
top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Point(100000, 100000))))
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(0, 0, 10000, 2000))
layout.create_cell("stray")
layout.write(sys.argv[1])
