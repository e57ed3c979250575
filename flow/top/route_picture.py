# Picture of the routed top from its GDS (klayout -zz -r): slices grey, M2 to
# M7 by colour (supply straps included), the M8 and M9 mesh left out
import re

import pya

colours = {
    "M2": 0x1F77B4, "M3": 0x2CA02C, "M4": 0xFF7F0E,
    "M5": 0x9467BD, "M6": 0xD62728, "M7": 0x17BECF,
}
gds_layers = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(design)

# The slice is an empty reference in the top GDS, so its outline is drawn
# from the size in its LEF
with open(slice_lef) as lef:
    width, height = map(float, re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read()).groups())
outline = layout.layer(1000, 0)
slice_box = pya.DBox(0, 0, width, height)
slices = [instance for instance in top.each_inst() if instance.cell.name == "hj_slice"]
for instance in slices:
    top.shapes(outline).insert(slice_box.transformed(instance.dcplx_trans))
    instance.delete()

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()

properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xAAAAAA
properties.frame_color = 0x888888
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
for name, number in gds_layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#fafafa")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width_px = int(image_width)
height_px = int(width_px * box.height() / box.width())
view.save_image(out_file, width_px, height_px)
print(f"picture: {out_file}, {width_px} x {height_px}")
