# ======================================================================
# images.py  floorplan, placement and unit pictures with klayout
# ======================================================================

import ast
import os

import pya

flow = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
lef_files = [
    f"{flow}/sg13g2_tech.lef", f"{flow}/sg13g2_stdcell.lef",
    f"{sram}/RM_IHPSG13_1P_512x64_c2_bm_bist.lef", f"{sram}/RM_IHPSG13_2P_512x16_c2_bm_bist.lef"]
unit_picture = globals().get("units", "0") == "1"

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
if unit_picture:
    options.lefdef_config.produce_routing = False
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.instance_property_name = "name"
    options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")

# Placement view shows cells, macros and pins without the supply straps
if globals().get("hide_grid", "0") == "1":
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        if any(name in properties.source for name in ("TopMetal", "Metal5", "Metal4", "Metal1")):
            properties.visible = False
            view.set_layer_properties(layer, properties)
        layer.next()

# ----------------------------------------------------------------------
# Cells coloured by unit
# ----------------------------------------------------------------------

# The colours are read from the table in unit_map.py, so that both
# pictures share one legend.
if unit_picture:
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_map.py")) as source:
        tables = {target.id: ast.literal_eval(node.value)
                  for node in ast.parse(source.read()).body if isinstance(node, ast.Assign)
                  for target in node.targets if isinstance(target, ast.Name)}
    entries = tables["UNITS"] + [("other", tables["OTHER"]), ("SRAM macro", tables["MACRO"])]

    # Filler, tap and antenna cells are left out, as in unit_map.py
    skipped = set()
    macros = set()
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["CLASS"] and master:
                    kind = " ".join(words[1:]).rstrip(" ;")
                    if kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
                        skipped.add(master)
                    elif kind.startswith("BLOCK"):
                        macros.add(master)
                    master = None

    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    outline = next(index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE")
    layers = [layout.layer(pya.LayerInfo(1000 + index, 0)) for index in range(len(entries))]
    border = layout.layer(pya.LayerInfo(1100, 0))
    labels = layout.layer(pya.LayerInfo(1101, 0))

    die = top.bbox_per_layer(outline)
    prefixes = [prefix for prefix, _ in tables["UNITS"]]
    for inst in top.each_inst():
        master = inst.cell.name
        if master in skipped:
            continue
        if master in macros:
            index = len(entries) - 1
        else:
            name = str(inst.property("name") or "")
            index = next((number for number, prefix in enumerate(prefixes) if name.startswith(prefix)),
                         len(entries) - 2)
        top.shapes(layers[index]).insert(inst.bbox_per_layer(outline))

    # Legend below the die, two rows of swatches with their unit names
    pixel = die.width() / 2400
    columns = (len(entries) + 1) // 2
    row_height = int(48 * pixel)
    swatch = int(28 * pixel)
    glyph = pya.TextGenerator.default_generator()
    magnification = 20 * pixel * layout.dbu / glyph.dheight()
    for index, (label, _) in enumerate(entries):
        x = die.left + (index % columns) * die.width() // columns + int(12 * pixel)
        y = die.bottom - (index // columns + 1) * row_height
        top.shapes(layers[index]).insert(pya.Box(x, y, x + swatch, y + swatch))
        text = glyph.text(label, layout.dbu, magnification)
        top.shapes(labels).insert(text.moved(x + swatch + int(10 * pixel), y + int(3 * pixel)))
    top.shapes(border).insert(pya.Path([die.p1, pya.Point(die.left, die.top), die.p2,
                                        pya.Point(die.right, die.bottom), die.p1], int(2 * pixel)))

    # Only the unit, border and label layers are drawn
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.clear_layers()
    colours = [colour for _, colour in entries] + [(0, 0, 0), (0, 0, 0)]
    for layer, (red, green, blue) in zip(layers + [border, labels], colours):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = (red << 16) | (green << 8) | blue
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    view.zoom_box(pya.DBox(die.left * layout.dbu, (die.bottom - 2.2 * row_height) * layout.dbu,
                           die.right * layout.dbu, die.top * layout.dbu).enlarged(10 * pixel * layout.dbu))
    height = int(2400 * (die.height() + 2.2 * row_height + 20 * pixel) / (die.width() + 20 * pixel))
    view.save_image(png_path, 2400, height)
else:
    view.zoom_fit()
    view.save_image(png_path, 3000, 1000)
