# Routed layout picture
# Draws the wires of the final stream's top cell, one colour for each routing layer from M3 to M6 and
# faint power straps on M8 and M9, without the cells' insides and without M2, whose rails at this size
# only fill the rows. The layer numbers are those of the platform's stream map.
import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]

# Layer, colour, and whether it is drawn solid
styles = [
    ("M9", 90, 0xdddddd, False),
    ("M8", 80, 0xe8e8e8, False),
    ("M3", 30, 0x3aa655, True),
    ("M4", 40, 0xd9a13b, True),
    ("M5", 50, 0xc0392b, True),
    ("M6", 60, 0x8e44ad, True),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, number, colour, solid in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), node)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
height = 900
width = int(height * box.width() / box.height())
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height})")
