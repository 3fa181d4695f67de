# ======================================================================
# gds_check.py  read back the hand-off GDS
# ======================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="rse")
parser.add_argument("--macro-gds", nargs="+", required=True)
args = parser.parse_args()

failures = []


def shape_set(layout, cell):
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.add((info.layer, info.datatype, str(shape)))
    return shapes


def instance_list(layout, cell):
    return sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in cell.each_inst())


# ----------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------

layout = db.Layout()
layout.read(args.gds)
tops = sorted(cell.name for cell in layout.top_cells())
print(f"top cells {tops}")
if tops != [args.top]:
    failures.append(f"top cells {tops}, only {args.top} wanted")
top = layout.cell(args.top)
if top is not None:
    print(f"outline {top.dbbox()}")

# ----------------------------------------------------------------------
# SRAM layouts
# ----------------------------------------------------------------------

# Every cell of the kit's macro GDS must be in the hand-off GDS with all
# its shapes and instances. The two macros share their leaf cells, so
# the merged GDS holds those cells' shapes twice, and the flow adds the
# LEF pins to each macro's own cell. Both are reported, not failed.
for path in args.macro_gds:
    kit = db.Layout()
    kit.read(path)
    macro = kit.top_cells()[0].name
    placed = 0
    if top is not None:
        placed = sum(1 for inst in top.each_inst() if layout.cell(inst.cell_index).name == macro)
    print(f"macro {macro}: {placed} placed")
    if placed == 0:
        failures.append(f"macro {macro} is not placed in {args.top}")
    missing_cells = 0
    missing_shapes = 0
    extra = {}
    for kit_cell in kit.each_cell():
        cell = layout.cell(kit_cell.name)
        if cell is None:
            missing_cells += 1
            continue
        kit_shapes = shape_set(kit, kit_cell)
        shapes = shape_set(layout, cell)
        missing_shapes += len(kit_shapes - shapes)
        for layer, datatype, _ in shapes - kit_shapes:
            extra[(layer, datatype)] = extra.get((layer, datatype), 0) + 1
        if sorted(set(instance_list(kit, kit_cell))) != sorted(set(instance_list(layout, cell))):
            failures.append(f"{kit_cell.name}: instances differ from {path}")
    print(f"macro {macro}: {kit.cells()} kit cells, {missing_cells} missing, {missing_shapes} kit shapes missing")
    for (layer, datatype), count in sorted(extra.items()):
        print(f"macro {macro}: {count} shapes on {layer}/{datatype} beyond the kit's")
    if missing_cells or missing_shapes:
        failures.append(f"macro {macro}: {missing_cells} cells and {missing_shapes} shapes of {path} missing")

for failure in failures:
    print(f"VIEWS FAIL  {failure}")
if failures:
    sys.exit(1)
print("VIEWS DONE  gds")
