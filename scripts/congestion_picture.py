# ----------------------------------------------------------------------------
# congestion_picture.py  Global route congestion picture from a heat map dump
# ----------------------------------------------------------------------------

import csv
import sys

import klayout.db as db
import klayout.lay as lay

dump_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Usage bins in percent of capacity, lowest first
bins = [
    (0, 50, 0xdde8f4),
    (50, 70, 0x9cc3e4),
    (70, 85, 0xf2d36b),
    (85, 100, 0xe8893a),
    (100, 1e9, 0xc0282d),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bin_layers = [layout.layer(index + 1, 0) for index in range(len(bins))]
macro_layer = layout.layer(100, 0)

counts = [0] * len(bins)
with open(dump_path) as source:
    rows = csv.reader(source)
    header = next(rows)
    if not header or not header[0].startswith("x0"):
        sys.exit(f"congestion_picture: {dump_path} has no heat map header")
    for row in rows:
        x0, y0, x1, y1, value = (float(field) for field in row)
        for index, (low, high, _) in enumerate(bins):
            if low <= value < high:
                top.shapes(bin_layers[index]).insert(db.DBox(x0, y0, x1, y1))
                counts[index] += 1
                break

with open(dump_path + ".macros") as source:
    for line in source:
        kind, *numbers = line.split()
        if kind == "macro":
            top.shapes(macro_layer).insert(db.DBox(*map(float, numbers)))

view = lay.LayoutView()
view.show_layout(layout, False)
for index, (low, high, colour) in enumerate(bins):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "100/0@1"
node.fill_color = 0x404040
node.frame_color = 0x000000
node.dither_pattern = 5
node.width = 2
view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)

total = sum(counts)
for (low, high, _), count in zip(bins, counts):
    label = f"{low:.0f}% and over" if high > 1e8 else f"{low:.0f} to {high:.0f}%"
    print(f"gcells {label:>14}: {count:7d} ({100.0 * count / total:5.1f}%)")
print(f"picture {png_path} from {dump_path}")
