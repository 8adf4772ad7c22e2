# ==============================================================================
# layout_picture.py
# Draws the layout picture from instance boxes
# ==============================================================================

# Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sqs")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "cell", "pin"], 1)}

with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        lx, ly, ux, uy = (float(value) for value in values)
        top.shapes(layers[kind]).insert(db.DBox(lx, ly, ux, uy))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
colours = {"die": 0x000000, "macro": 0x3060c0, "cell": 0x40a040, "pin": 0xd02020}
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 620)
