# ======================================================================
# make_gds.py  three gates under a Metal4 plate
# ======================================================================

# One gate (0.26 x 1.0 um) joined over a via stack to a 12 x 12 um Metal4
# plate, a cumulative ratio of about 560, in three cells:
#   net_A  no diffusion on the net, must fail on Metal4
#   net_B  a 1 x 1 um diffusion joined on Metal1, must pass
#   net_C  the same diffusion joined only over Metal5, must fail on Metal4

import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0),
}


def main(out):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rse")
    idx = {name: layout.layer(*ld) for name, ld in LAYERS.items()}

    def box(cell, name, x1, y1, x2, y2):
        cell.shapes(idx[name]).insert(db.DBox(x1, y1, x2, y2))

    def via_stack(cell, x, y, top_metal):
        """Contact-free stack from Metal1 at (x, y) up to top_metal."""
        order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
        for name in order[: order.index(top_metal) + 1]:
            if name.startswith("Via"):
                box(cell, name, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
            else:
                box(cell, name, x - 0.3, y - 0.3, x + 0.3, y + 0.3)

    for n, kind in enumerate("ABC"):
        ox = n * 40.0
        cell = layout.create_cell("net_" + kind)
        # gate: Activ 1.0 tall, GatPoly 0.26 wide across it, poly out to a contact
        box(cell, "Activ", 0.0, 0.0, 2.0, 1.0)
        box(cell, "GatPoly", 0.87, -0.5, 1.13, 2.0)
        box(cell, "GatPoly", 0.7, 1.5, 1.3, 2.1)
        box(cell, "Cont", 0.92, 1.72, 1.08, 1.88)
        box(cell, "Metal1", 0.7, 1.5, 1.3, 2.1)
        # up to Metal4 and its plate
        via_stack(cell, 1.0, 1.8, "Metal4")
        box(cell, "Metal4", 3.0, 0.0, 15.0, 12.0)
        box(cell, "Metal4", 0.7, 1.5, 3.5, 2.1)
        if kind == "B":
            box(cell, "Activ", -4.0, 1.2, -3.0, 2.2)
            box(cell, "Cont", -3.58, 1.62, -3.42, 1.78)
            box(cell, "Metal1", -4.0, 1.4, 1.0, 2.0)
        if kind == "C":
            box(cell, "Activ", -4.0, 4.2, -3.0, 5.2)
            box(cell, "Cont", -3.58, 4.62, -3.42, 4.78)
            via_stack(cell, -3.5, 4.7, "Metal5")
            box(cell, "Metal5", -3.8, 4.4, 10.0, 5.0)
            box(cell, "Via4", 9.6, 4.6, 9.8, 4.8)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(ox, 0.0)))
    layout.write(out)


if __name__ == "__main__":
    main(sys.argv[1])
