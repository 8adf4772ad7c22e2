# ==============================================================================
# route_picture.py
# Draws the routed layout picture from the GDS
# ==============================================================================

# Run as: $PYTHON_EXE scripts/route_picture.py GDS PNG

import sys

import klayout.lay as lay

gds, png = sys.argv[1:3]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
index = view.load_layout(gds, False)
view.clear_layers()

# Signal layers only, with the GDS numbers of the ASAP7 layer map. The M8
# and M9 mesh would cover the whole die at this scale.
layers = [
    ("M2", 20, 0x4060d0),
    ("M3", 30, 0xd04040),
    ("M4", 40, 0x30a030),
    ("M5", 50, 0xe09020),
    ("M6", 60, 0x9040c0),
    ("M7", 70, 0x20a0b0),
]
for name, number, colour in layers:
    properties = lay.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

# Wires and vias lie in the top cell, so the cells' own shapes are left out
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png, 1200, 820)
