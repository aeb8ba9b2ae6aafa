import sys

import klayout.db as db
import klayout.lay as lay

shapes, picture = sys.argv[1:3]

# fill colors by kind of cell, drawn in this order
colors = {
    "die": "#ffffff",
    "taps": "#c8c8c8",
    "tie low": "#e0e0e0",
    "tie high": "#e0e0e0",
    "logic": "#4a90d9",
    "inverters": "#4a90d9",
    "buffers": "#f5a623",
    "scan flops": "#7ed321",
    "clock gates": "#d0021b",
    "banks": "#9b9b9b",
    "free rows": "#bd10e0",
    "pins": "#000000",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ebr_partition")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(colors)}

with open(shapes) as table:
    for line in table:
        kind, *corners = line.split("\t")
        top.shapes(layers[kind]).insert(db.Box(*(int(value) for value in corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, color) in enumerate(colors.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = 0x000000 if kind in ("die", "banks", "free rows") else int(color[1:], 16)
    properties.dither_pattern = 0 if kind != "free rows" else 5
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1530)
