"""Usage: picture.py FINAL.def OUT.png LEF..."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
lefdef.net_property_name = "net"
lefdef.produce_fills = False

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# filler cells hide the logic, so they are taken out
for instance in list(top.each_inst()):
    if instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
        instance.delete()

# one layer a kind, created in drawing order from the bottom up
blocks = layout.layer(1000, 0, "BLOCKS")
cells = layout.layer(1001, 0, "CELLS")
straps = layout.layer(1002, 0, "STRAPS")
edges = layout.layer(1003, 0, "EDGES")
taps = layout.layer(1004, 0, "TAPS")
trunk = layout.layer(1005, 0, "TRUNK")

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("bpa_partition", "RM_IHPSG13")):
        top.shapes(blocks).insert(instance.bbox())
        top.shapes(edges).insert(instance.bbox())
    else:
        top.shapes(cells).insert(instance.bbox())

clock = re.compile(r"clk_(entry|trunk|h|outer)")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    if not name.startswith(("Metal", "TopMetal")):
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is not None and clock.match(str(net)):
            top.shapes(trunk).insert(shape.polygon.sized(4000))
        elif name == "TopMetal2":
            top.shapes(straps).insert(shape)
        elif name.startswith("TopMetal2") and "PIN" in name:
            top.shapes(taps).insert(shape.polygon.sized(8000))

# the edited layout goes through a scratch file into the viewer
scratch = image + ".oas"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(scratch, True)
view.max_hier()

# fill colour and dither pattern (0 solid), in drawing order
style = {
    "BLOCKS": (0xe4e4ec, 0),
    "CELLS": (0x60606c, 0),
    "STRAPS": (0xe08080, 1),
    "EDGES": (0x303040, 1),
    "TAPS": (0xa00000, 0),
    "TRUNK": (0xf0a000, 0),
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source_name or ""
    key = next((word for word in re.split(r"[ /@]", name) if word in style), "")
    if key in style:
        properties.fill_color, properties.dither_pattern = style[key]
        properties.frame_color = style[key][0]
        properties.width = 2 if key == "EDGES" else 1
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 900, 600)
os.remove(scratch)
