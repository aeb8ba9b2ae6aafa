import csv
import sys

import klayout.db as db
import klayout.lay as lay

table, picture = sys.argv[1:3]

# routing cells by usage over capacity, in steps of a fifth up to overflow
steps = [(0.0, "#ffffff"), (20.0, "#dbe9f6"), (40.0, "#9ecae1"), (60.0, "#fdd49e"), (80.0, "#fc8d59"), (100.0, "#d7301f")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(number + 1, 0) for number in range(len(steps))]

# rows of x0, y0, x1, y1 in um and the usage in percent, after a header
with open(table) as rows:
    reader = csv.reader(rows)
    next(reader)
    for x0, y0, x1, y1, value in reader:
        step = max(number for number, (low, _) in enumerate(steps) if float(value) >= low or number == 0)
        top.shapes(layers[step]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (_, color) in enumerate(steps):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 1140)
