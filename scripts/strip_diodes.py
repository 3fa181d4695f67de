# ======================================================================
# strip_diodes.py  GDS copy without the SRAM antenna diodes
# ======================================================================

# klayout -b -r strip_diodes.py -rd gds=IN -rd boxes=FILE -rd out=OUT
# The boxes are database outlines in nm. An antenna cell of the top cell
# is taken out when its outline's center lies within 0.6 um of one.

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.cell("rse")

targets = {}
wanted = 0
for line in open(boxes):
    x1, y1, x2, y2 = (int(value) / 1000.0 for value in line.split())
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    targets.setdefault((int(cx), int(cy)), []).append((cx, cy))
    wanted += 1

kept = []
removed = 0
for inst in top.each_inst():
    drop = False
    if inst.cell.name == "sg13g2_antennanp":
        center = inst.dbbox().center()
        for gx in (int(center.x) - 1, int(center.x), int(center.x) + 1):
            for gy in (int(center.y) - 1, int(center.y), int(center.y) + 1):
                for tx, ty in targets.get((gx, gy), []):
                    if abs(tx - center.x) + abs(ty - center.y) < 0.6:
                        drop = True
    if drop:
        removed += 1
    else:
        kept.append(inst.cell_inst)

top.clear_insts()
for array in kept:
    top.insert(array)
print(f"strip_diodes: removed {removed} of {wanted} diodes")
if removed != wanted:
    sys.exit(1)
layout.write(out)
