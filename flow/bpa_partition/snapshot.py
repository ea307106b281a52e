"""Usage: snapshot.py PLACED.def OUT.png LEF..."""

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

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# cells as outlines, supply and pins in colour
palette = {
    "OUTLINE": 0x9090a0,
    "TopMetal1": 0xd04040,
    "Metal5": 0x40a040,
    "Metal4": 0xc0a000,
    "Metal2": 0x4060d0,
    "Metal3": 0x4060d0,
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source_name
    layer = name.split(".")[0].split("/")[0].split(" ")[0]
    colour = palette.get(layer)
    if colour is None:
        properties.visible = False
    else:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if layer != "OUTLINE" else 5
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 1200, 620)
