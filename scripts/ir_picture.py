# ----------------------------------------------------------------------------
# ir_picture.py  Static drop map of one rail from sign-off
# ----------------------------------------------------------------------------

import csv
import sys

import klayout.db as db
import klayout.lay as lay

voltage_path, png_path, rail, supply = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
width = int(sys.argv[5]) if len(sys.argv) > 5 else 900
bin_um = 2.0

# Worst drop of each bin
drops = {}
die_x = die_y = 0.0
with open(voltage_path) as source:
    for row in csv.DictReader(source):
        x = float(row["X location"])
        y = float(row["Y location"])
        voltage = float(row["Voltage"])
        drop = supply - voltage if rail != "VSS" else voltage
        key = (int(x // bin_um), int(y // bin_um))
        drops[key] = max(drops.get(key, 0.0), drop)
        die_x = max(die_x, x)
        die_y = max(die_y, y)
if not drops:
    sys.exit(f"ir_picture: no pin voltage in {voltage_path}")
worst = max(drops.values())

# Bands of 10% of the worst drop, blue to red
bands = 10
colours = [0x2040c0, 0x2070d0, 0x20a0c0, 0x30b090, 0x60c050, 0xa0c030, 0xd0c020, 0xe09020, 0xe06020, 0xd02020]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = [layout.layer(band + 1, 0) for band in range(bands)]
text_layer = layout.layer(100, 0)
frame_layer = layout.layer(101, 0)
scale = 1000

for (column, row), drop in drops.items():
    band = min(bands - 1, int(bands * drop / worst)) if worst > 0 else 0
    box = db.Box(int(column * bin_um * scale), int(row * bin_um * scale),
                 int((column + 1) * bin_um * scale), int((row + 1) * bin_um * scale))
    top.shapes(layers[band]).insert(box)
top.shapes(frame_layer).insert(db.Box(0, 0, int(die_x * scale), int(die_y * scale)))

# Legend
legend_y = -8.0
step = die_x / bands
for band in range(bands):
    x0 = band * step
    top.shapes(layers[band]).insert(db.Box(int(x0 * scale), int(legend_y * scale), int((x0 + step) * scale), int((legend_y + 4) * scale)))
    low = 100.0 * band / bands * worst / supply
    text = db.Text(f"{low:.2f}%", db.Trans(int((x0 + 0.5) * scale), int((legend_y - 5) * scale)))
    text.size = int(3.5 * scale)
    top.shapes(text_layer).insert(text)
title = db.Text(f"{rail} static drop, worst {100.0 * worst / supply:.3f}% ({1000.0 * worst:.1f} mV), {bin_um:.0f} um bins",
                db.Trans(0, int((die_y + 3) * scale)))
title.size = int(4 * scale)
top.shapes(text_layer).insert(title)

# View
view = lay.LayoutView()
view.show_layout(layout, False)
for band in range(bands):
    node = lay.LayerPropertiesNode()
    node.source = f"{band + 1}/0@1"
    node.fill_color = colours[band]
    node.frame_color = colours[band]
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
for source, colour in (("100/0@1", 0x000000), ("101/0@1", 0x000000)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "3.5")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, width, int(width * 0.85))
print(f"picture {png_path}: {rail} worst drop {100.0 * worst / supply:.3f}%")
