# ======================================================================
# utilization.py  placed area by cell class against the bar
# ======================================================================

import argparse
import os
import re
import sys

from openroad import Design, Tech

MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]

# Standard cells may fill at most 60% of the placeable row area. Global
# placement spreads them to a target density of 60%, which it cannot hold
# once the mean is higher, and with signals on Metal2 to TopMetal1 alone
# the crossbar buses need the routing room that the rest leaves.
ROW_BAR = 0.60

# Starting utilization of the core, macros included, for comparison only
START = 0.53

CLASSES = [
    ("logic",      "logic"),
    ("sequential", "flip-flops, latches, clock gates"),
    ("buffer",     "buffers and inverters"),
    ("tie",        "tie cells"),
    ("tap",        "tap and end cells"),
    ("antenna",    "antenna diodes"),
    ("fill",       "fill and decap cells"),
]


def fail(text):
    print(f"MISS  {text}")
    sys.exit(2)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")] + \
        [os.path.join(sram, macro + ".lef") for macro in MACROS]


# The Tech object owns the database, so it is kept for the whole run.
def load(options):
    tech = Tech()
    for liberty in options.liberty:
        if not os.path.isfile(liberty):
            fail(f"cannot read Liberty {liberty}: no such file")
        tech.readLiberty(liberty)
    path = options.odb or options.def_path
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    design = Design(tech)
    try:
        if options.odb:
            design.readDb(path)
        else:
            for lef in kit_lefs():
                tech.readLef(lef)
            design.readDef(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    block = design.getBlock()
    if block is None or block.getCoreArea().area() == 0:
        fail(f"{path} holds no placed block")
    return tech, design, block


# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------

# LEF class first, then the Liberty functions, then the kit's names. Clock
# gates count as sequential because each holds a latch.
def cell_class(design, master):
    kind = master.getType()
    name = master.getName()
    if master.isFiller() or kind == "CORE_SPACER" or re.search(r"fill|decap", name):
        return "fill"
    if kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or re.search(r"tap|endcap", name):
        return "tap"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW") or re.search(r"_tie(hi|lo)", name):
        return "tie"
    if kind == "CORE_ANTENNACELL" or re.search(r"antenna", name):
        return "antenna"
    if design.isSequential(master) or re.search(r"lgcp", name):
        return "sequential"
    if design.isBuffer(master) or design.isInverter(master):
        return "buffer"
    return "logic"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="placed area and utilization of the rse")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--def", dest="def_path", help="placed DEF, read with the kit's LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty, for the cell classes")
    options = parser.parse_args()
    if not options.odb and not options.def_path:
        fail("give --odb or --def")

    tech, design, block = load(options)
    unit = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea().area() / unit
    rows = sum(row.getBBox().area() for row in block.getRows()) / unit

    counts = {key: 0 for key, label in CLASSES}
    areas = {key: 0.0 for key, label in CLASSES}
    macros, macro_area, halo_area = 0, 0.0, 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit
        if master.isBlock():
            macros += 1
            macro_area += area
            halo = inst.getHalo()
            if halo is not None:
                box = inst.getBBox()
                grown = (box.getDX() + halo.xMin() + halo.xMax()) * (box.getDY() + halo.yMin() + halo.yMax())
                halo_area += grown / unit - area
            continue
        key = cell_class(design, master)
        counts[key] += 1
        areas[key] += area
    cells = sum(areas[key] for key in areas if key != "fill")
    count = sum(counts[key] for key in counts if key != "fill")

    # Area table
    print(f"\nPlaced area of {block.getName()}, in um2\n")
    line = "{:<36} {:>8} {:>14} {:>8}"
    print(line.format("item", "count", "area", "of core"))
    print(line.format("core", "", f"{core:,.0f}", "100.0%"))
    print(line.format("macros", macros, f"{macro_area:,.0f}", f"{100 * macro_area / core:.1f}%"))
    if halo_area:
        print(line.format("  instance halos", "", f"{halo_area:,.0f}", f"{100 * halo_area / core:.1f}%"))
    print(line.format("  core without rows (macros, row cuts)", "", f"{core - rows:,.0f}", f"{100 * (core - rows) / core:.1f}%"))
    print(line.format("placeable rows", len(block.getRows()), f"{rows:,.0f}", f"{100 * rows / core:.1f}%"))
    print(line.format("standard cells without fill", count, f"{cells:,.0f}", f"{100 * cells / core:.1f}%"))
    for key, label in CLASSES:
        print(line.format(f"  {label}", counts[key], f"{areas[key]:,.0f}", f"{100 * areas[key] / core:.1f}%"))

    # Utilization
    free = core - macro_area - halo_area
    figures = [
        ("standard cells / (core - macros)", cells / free if free > 0 else float("inf"), None),
        ("standard cells / placeable rows",  cells / rows if rows > 0 else float("inf"), ROW_BAR),
        ("(standard cells + macros) / core", (cells + macro_area) / core, None),
    ]
    print(f"\n{'utilization':<36} {'value':>8} {'bar':>8}  result")
    missed = []
    for label, value, bar in figures:
        if bar is None:
            print(f"{label:<36} {100 * value:>7.1f}% {'-':>8}  info")
            continue
        result = "ok" if value <= bar else "MISS"
        print(f"{label:<36} {100 * value:>7.1f}% {100 * bar:>7.0f}%  {result}")
        if result == "MISS":
            missed.append(f"{label} {100 * value:.1f}%, over {100 * bar:.0f}%")
    print(f"(starting utilization of the core, macros included, is {100 * START:.0f}%)\n")

    for text in missed:
        print(f"MISS  {text}")
    if not missed:
        print(f"PASS  standard cells fill {100 * cells / rows:.1f}% of the rows, within {100 * ROW_BAR:.0f}%")
    sys.exit(1 if missed else 0)


main()
