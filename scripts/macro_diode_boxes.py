# ======================================================================
# macro_diode_boxes.py  outlines of the SRAM antenna diodes
# ======================================================================

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
count = 0
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        if inst.getName().startswith("rse_macro_antenna_"):
            box = inst.getBBox()
            out.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
            count += 1
if count == 0:
    print("macro_diode_boxes: no rse_macro_antenna_ cell in the database")
    sys.exit(1)
print(f"macro_diode_boxes: {count} diodes")
