# ----------------------------------------------------------------------------
# layout_picture.py  Draw the instance dump as a PNG with KLayout
# ----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

dump_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Layers and colours
kinds = ["die", "logic", "flop", "gate", "macro"]
colours = {"die": 0x000000, "logic": 0x4f7fd0, "flop": 0x40b040, "gate": 0xff3030, "macro": 0x909090}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}

# Boxes
for line in open(dump_path):
    kind, x0, y0, x1, y1 = line.split()
    top.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

# View
view = lay.LayoutView()
view.show_layout(layout, False)
for index, kind in enumerate(kinds):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

height = int(width * 0.72)
view.save_image(png_path, width, height)
