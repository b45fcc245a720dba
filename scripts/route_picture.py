# ----------------------------------------------------------------------------
# route_picture.py  Routed layout picture of a GDS, metal layers only
# ----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Signal layers M2 to M7 and the M8 and M9 mesh, lightest on top
layers = [
    (20, "M2", 0x2060c0),
    (30, "M3", 0x30a030),
    (40, "M4", 0xc04040),
    (50, "M5", 0xc08020),
    (60, "M6", 0x8040c0),
    (70, "M7", 0x20a0a0),
    (80, "M8", 0x808080),
    (90, "M9", 0xb0b0b0),
]

layout = db.Layout()
layout.read(gds_path)

view = lay.LayoutView()
view.show_layout(layout, False)
for number, name, colour in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if number >= 80 else 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"picture {png_path} from {gds_path}")
