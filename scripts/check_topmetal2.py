# ======================================================================
# check_topmetal2.py  no block shape on TopMetal2
# ======================================================================

import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_PROPERTIES = os.path.join(KLAYOUT_TECH, "sg13g2.lyp")
RULE_VALUES = os.path.join(KLAYOUT_TECH, "drc", "rule_decks", "sg13g2_tech_default.json")

# Layers looked up by name in the kit's layer properties
METAL = "TopMetal2"
VIA = "TopVia2"
INDUCTOR = "IND"

# Closest TopMetal2 spacing is searched up to this distance, in um
SEARCH = 50.0

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def passed(text):
    print(f"ok    {text}")


def fail(text):
    print(f"MISS  {text}")
    sys.exit(2)


# ----------------------------------------------------------------------
# Kit layers and rule values
# ----------------------------------------------------------------------

# Every purpose of every named layer, as {"TopMetal2": {"drawing": (134, 0), ...}}
def kit_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer properties {path}: {error}")
    layers = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if "." in name and source:
            layer, purpose = name.split(".", 1)
            layers.setdefault(layer, {})[purpose] = (int(source.group(1)), int(source.group(2)))
    return layers


def layer_number(layers, name):
    numbers = {number for number, datatype in layers.get(name, {}).values()}
    if len(numbers) != 1:
        fail(f"{name} has {len(numbers)} GDS layer numbers in the kit's layer properties, one wanted")
    return numbers.pop()


def rule_values(path):
    try:
        rules = json.load(open(path))["drc_rules"]
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read TM2.bR from the kit's rule values {path}: {error}")


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read GDS {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"GDS {path} holds no cell {top_name}")
        return layout, [top]
    tops = [layout.cell(index) for index in layout.each_top_cell()]
    if not tops:
        fail(f"GDS {path} holds no cell")
    return layout, tops


def flat_region(layout, tops, index):
    region = db.Region()
    if index is not None:
        for top in tops:
            region.insert(top.begin_shapes_rec(index))
    return region


# Shapes of one GDS layer number by datatype, counted per placement
def count_shapes(layout, tops, number, names):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        shapes, cells = 0, set()
        for top in tops:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                cells.add(layout.cell(iterator.cell_index()).name)
                iterator.next()
        if shapes:
            found.append((f"{names.get(info.datatype, 'unnamed')} {number}/{info.datatype}", shapes, sorted(cells)))
    return found


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index if index is not None and index >= 0 else None


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="hold the block's GDS clear of TopMetal2")
    parser.add_argument("--gds", required=True, help="block GDS")
    parser.add_argument("--top", help="top cell, else every top cell of the file")
    parser.add_argument("--layers", default=LAYER_PROPERTIES, help="the kit's KLayout layer properties")
    parser.add_argument("--rules", default=RULE_VALUES, help="the kit's DRC rule values")
    options = parser.parse_args()

    layers = kit_layers(options.layers)
    metal = layer_number(layers, METAL)
    via = layer_number(layers, VIA)
    space, width, run = rule_values(options.rules)
    if not os.path.isfile(options.gds):
        fail(f"cannot read GDS {options.gds}: no such file")
    layout, tops = read_layout(options.gds, options.top)
    dbu = layout.dbu

    names = [top.name for top in tops]
    print(f"GDS {options.gds}, top {', '.join(names) if len(names) <= 4 else f'{len(names)} cells'}")
    print(f"{METAL} is GDS layer {metal}, {VIA} is GDS layer {via}, every datatype counted")

    # Shapes on TopMetal2 and TopVia2
    for name, number in ((METAL, metal), (VIA, via)):
        purposes = {datatype: f"{name}.{purpose}" for purpose, (layer, datatype) in layers[name].items()}
        found = count_shapes(layout, tops, number, purposes)
        for label, shapes, cells in found:
            print(f"      {label:<24} {shapes:>8} shapes in {', '.join(cells[:4])}{' ...' if len(cells) > 4 else ''}")
        total = sum(shapes for label, shapes, cells in found)
        if total:
            miss(f"{total} shapes on {name}, none allowed")
        else:
            passed(f"no shape on {name}")

    # TM2.bR as the deck states it: TopMetal2 lines against those wider
    # than the rule's width outside inductors, where the parallel run is
    # longer than the rule's run. Shielding is off because with it each
    # wide line shields itself, and the kit's deck then misses even two
    # 10 um straps 4 um apart.
    drawing = layers[METAL].get("drawing")
    if drawing is None:
        fail(f"{METAL} has no drawing purpose in the kit's layer properties")
    inductor = layers.get(INDUCTOR, {}).get("drawing")
    lines = flat_region(layout, tops, layer_index(layout, *drawing))
    outside = lines - flat_region(layout, tops, layer_index(layout, *inductor)) if inductor else lines
    half = int(round(width / 2 / dbu))
    wide = outside.sized(-half).sized(half)
    pairs = lines.separation_check(wide, int(round(SEARCH / dbu)), False, db.Region.Euclidian, None,
                                   int(round(run / dbu)) + 1, None, False)
    distances = sorted(pair.distance() * dbu for pair in pairs.each())
    close = [distance for distance in distances if distance < space]
    closest = f"{distances[0]:.2f} um" if distances else f"none within {SEARCH:.0f} um"
    print(f"      TM2.bR: {lines.count()} TopMetal2 lines, {wide.count()} wider than {width:.1f} um, "
          f"closest spacing at a run over {run:.1f} um {closest}, rule {space:.1f} um")
    if close:
        miss(f"TM2.bR {len(close)} edge pairs under {space:.1f} um, closest {close[0]:.2f} um")
    else:
        passed(f"TM2.bR no spacing under {space:.1f} um where a line is wider than {width:.1f} um")

    print(f"{len(misses)} missed")
    sys.exit(1 if misses else 0)


main()
