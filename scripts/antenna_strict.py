# ======================================================================
# antenna_strict.py  strict antenna deck's report judged
# ======================================================================

# A gate whose cumulative metal ratio stays at or under 220 stands, as the
# sign-off tool's notes on this deck allow, and is listed with its figure.
# A gate over 220, any via item and any item of another antenna rule is a
# miss. A deck log that does not reach its last rule fails the check.

import argparse
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STANDS = 220.0
METALS = [
    ("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
    ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"),
    ("TopMetal2", "sum_m1_tm2"),
]
LAST_RULE = "Executing rule Ant.i"


def fail(message):
    print(f"MISS  {message}")
    print("strict antenna: FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------
# Transformations of the report's cell references
# ----------------------------------------------------------------------

ROTATIONS = {"r0": (1, 0, 0, 1), "r90": (0, -1, 1, 0), "r180": (-1, 0, 0, -1), "r270": (0, 1, -1, 0),
             "m0": (1, 0, 0, -1), "m45": (0, 1, 1, 0), "m90": (-1, 0, 0, 1), "m135": (0, -1, -1, 0)}


def parse_trans(text):
    match = re.fullmatch(r"\s*(r0|r90|r180|r270|m0|m45|m90|m135)\s+\*1\s+(-?[0-9.e+-]+),(-?[0-9.e+-]+)\s*", text)
    if not match:
        fail(f"unparsed cell reference '{text}'")
    a, b, c, d = ROTATIONS[match.group(1)]
    dx, dy = float(match.group(2)), float(match.group(3))
    return lambda x, y: (a * x + b * y + dx, c * x + d * y + dy)


def top_points(cells, cell, x, y, top, depth=0):
    """Every point in the top cell that (x, y) of cell maps to"""
    if cell == top:
        return [(x, y)]
    if depth > 20 or cell not in cells:
        fail(f"no path from cell {cell} to {top} in the report")
    points = []
    for parent, trans in cells[cell]:
        px, py = trans(x, y)
        points += top_points(cells, parent, px, py, top, depth + 1)
    return points


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def read_report(path, top):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(name.startswith("Ant.b_") for name in categories):
        fail(f"{path} has no Ant.b category: not the antenna deck's report")
    cells = {}
    for cell in root.find("cells"):
        refs = []
        for ref in cell.iter("ref"):
            refs.append((ref.findtext("parent"), parse_trans(ref.findtext("trans"))))
        cells[cell.findtext("name")] = refs
    if top not in cells:
        fail(f"{path} has no cell {top}")
    items = []
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        values = {}
        polygon = None
        for value in item.find("values"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: (") or text.startswith("box: ("):
                numbers = [float(n) for n in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text.split(":", 1)[1])]
                xs, ys = numbers[0::2], numbers[1::2]
                polygon = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if polygon is None:
            fail(f"item of {category} in {cell} without a polygon")
        items.append((category, cell, polygon, values))
    return cells, items


def namer(odb_path):
    """Name of the top-level instance whose outline holds a point, in um"""
    if not odb_path:
        return lambda x, y: ""
    try:
        from openroad import Design, Tech
    except ImportError:
        fail("--odb needs openroad -python")
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        box = inst.getBBox()
        boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu,
                      inst.getName(), inst.getMaster().getName()))

    def name(x, y):
        for x1, y1, x2, y2, inst, master in boxes:
            if x1 <= x <= x2 and y1 <= y <= y2:
                return f"{inst} ({master})"
        return "no instance"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--top", default="rse")
    parser.add_argument("--odb")
    options = parser.parse_args()

    try:
        log = open(options.log).read()
    except OSError as error:
        fail(f"cannot read the deck's log: {error}")
    if LAST_RULE not in log:
        fail(f"the deck's log {options.log} does not reach its last rule ({LAST_RULE})")
    if re.search(r"^\s*(ERROR|Error)\b", log, re.M):
        fail(f"the deck's log {options.log} holds an error")

    cells, items = read_report(options.lyrdb, options.top)

    # One entry per gate: its metal figures, and the other rules it breaks
    gates = {}
    others = []
    for category, cell, point, values in items:
        key = (cell, round(point[0], 3), round(point[1], 3))
        if category.startswith("Ant.b_"):
            gates[key] = values
        else:
            others.append((category, cell, point, values))

    name = namer(options.odb)
    misses = 0
    stands = 0
    rows = []
    for (cell, x, y), values in sorted(gates.items()):
        first = None
        worst = 0.0
        for metal, key in METALS:
            if key not in values:
                continue
            worst = max(worst, values[key])
            if first is None and values[key] >= LIMIT:
                first = (metal, values[key])
        if first is None:
            fail(f"gate at {x},{y} in {cell} listed under Ant.b without a ratio at or over {LIMIT:.0f}")
        points = top_points(cells, cell, x, y, options.top)
        where = f"{points[0][0]:.2f},{points[0][1]:.2f}" + (f" (+{len(points) - 1} more)" if len(points) > 1 else "")
        verdict = "stands" if worst <= STANDS else "MISS"
        if verdict == "MISS":
            misses += 1
        else:
            stands += 1
        rows.append((worst, f"{verdict:6s} ratio {first[1]:6.1f} on {first[0]} (largest {worst:6.1f}), gate at {where} um "
                            f"in {cell}  {name(*points[0])}"))
    for _, row in sorted(rows, reverse=True):
        print(row)
    for category, cell, point, values in others:
        points = top_points(cells, cell, point[0], point[1], options.top)
        figure = max([v for k, v in values.items() if k.startswith("sum_v")], default=0.0)
        print(f"MISS   {category} (cumulative via ratio {figure:.1f}) gate at {points[0][0]:.2f},{points[0][1]:.2f} um "
              f"in {cell}  {name(*points[0])}")
        misses += 1

    print(f"strict antenna: {len(gates)} gates at or over the metal ratio {LIMIT:.0f}, "
          f"{stands} of them at most {STANDS:.0f} (stand), {misses} misses")
    if misses:
        print("strict antenna: FAIL")
        sys.exit(1)
    print("strict antenna: PASS")


if __name__ == "__main__":
    main()
