# ======================================================================
# zoom_image.py  a small window of a routed DEF as a picture, klayout
# ======================================================================

# klayout -b -r flow/zoom_image.py -rd def_path=... -rd box=x0,y0,x1,y1
#   -rd out=picture.png [-rd layers=Metal1,Metal2,Metal3]
# The box is in um. Cell outlines, their pins and the named routing
# layers are drawn. marks=x0,y0,x1,y1,label;... frames boxes in red with
# a label, such as a router marker or a cell that an ECO inserted.

import os

import pya

flow = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
lef_files = [
    f"{flow}/sg13g2_tech.lef", f"{flow}/sg13g2_stdcell.lef",
    f"{sram}/RM_IHPSG13_1P_512x64_c2_bm_bist.lef", f"{sram}/RM_IHPSG13_2P_512x16_c2_bm_bist.lef"]
shown = globals().get("layers", "Metal1,Metal2,Metal3").split(",")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0.3")
view.set_config("cell-box-visible", "true")

# Marks on a layer of their own
layout = view.cellview(0).layout()
top = view.cellview(0).cell
mark_layer = layout.layer(pya.LayerInfo(1200, 0))
for entry in filter(None, globals().get("marks", "").split(";")):
    fields = entry.split(",")
    mx0, my0, mx1, my1 = (int(round(float(value) / layout.dbu)) for value in fields[:4])
    top.shapes(mark_layer).insert(pya.Box(mx0, my0, mx1, my1))
    if len(fields) > 4:
        top.shapes(mark_layer).insert(pya.Text(fields[4], pya.Trans(pya.Point(mx0, my1 + int(0.2 / layout.dbu)))))
view.add_missing_layers()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source
    visible = any(source.startswith(name + " ") or source.startswith(name + ".") or
                  f"{name}." in source or source.split("@")[0].split("/")[0].strip() == name
                  for name in shown) or "OUTLINE" in source or "1200/0" in source
    if "1200/0" in source:
        properties.frame_color = 0xff0000
        properties.fill_color = 0xff0000
        properties.dither_pattern = 1
        properties.width = 3
        view.set_layer_properties(layer, properties)
    if not visible:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

x0, y0, x1, y1 = (float(value) for value in box.split(","))
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = 1200
height = max(300, int(width * (y1 - y0) / (x1 - x0)))
view.save_image(out, width, height)
print(f"zoom_image: {out} ({x0}, {y0}) - ({x1}, {y1}) um, layers {','.join(shown)}")
