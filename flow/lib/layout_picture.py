import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# routing layers of the kit's stream map, lowest first, each in a solid colour
metals = [(20, "#9ecae1"), (30, "#a1d99b"), (40, "#fdae6b"), (50, "#de2d26"), (60, "#756bb1"), (70, "#636363")]

layout = db.Layout()
layout.read(gds)
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for number, colour in metals:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
