# ----------------------------------------------------------------------------
# integration_picture.py  Macros, regions, pins and routing for integrators
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

dump_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
gds_path = sys.argv[4] if len(sys.argv) > 4 else ""

# ============================================================================
# Database dump
# ============================================================================

macros, regions, pins = [], [], []
for line in open(dump_path):
    fields = line.split()
    kind = fields[0]
    if kind == "dbu":
        dbu = int(fields[1])
        continue
    if kind == "block":
        block = fields[1]
        continue
    box = db.DBox(*[int(value) / dbu for value in fields[-4:]])
    name = fields[1].replace("\\", "")
    if kind == "die":
        die = box
    elif kind == "core":
        core = box
    elif kind == "macro":
        macros.append((name, fields[2], box))
    elif kind == "region":
        regions.append((name, fields[2], box))
    elif kind == "pin":
        pins.append((name, fields[2], box))

# ============================================================================
# Styles
# ============================================================================

# Port groups, legend order
pin_groups = [
    ("bundle",   "bnd_",                ("bnd_",),                 0x1f5fb4),
    ("issue",    "iss_",                ("iss_",),                 0xd62728),
    ("feedback", "wb_, ld_",            ("wb_", "ld_"),            0x2a9a2a),
    ("capture",  "opc_",                ("opc_",),                 0x8a4fc0),
    ("status",   "sts_",                ("sts_",),                 0x8c564b),
    ("fill",     "fill_in_, fill_out_", ("fill_in_", "fill_out_"), 0xe07000),
    ("clock",    "clocks, resets",      ("core_clk", "l2_clk",
                                         "core_rst_n", "l2_rst_n"), 0xc2188c),
    ("scan",     "scan, test",          ("scan_", "test_mode"),    0x138a8a),
    ("other",    "other ports",         ("",),                     0x707070),
]

# Macro labels by master. A master with two roles gives the first half of
# its instances, in name order, to the first role, as the macro placement does.
macro_roles = {
    "fakeregfile_64x64": [("slice", "bundle buffer")],
    "fakeram_256x64":    [("queue", "bundle queue"), ("store", "operand store")],
}

# DEF region types
region_kinds = {"INCLUSIVE": "fence", "EXCLUSIVE": "exclusive", "SUGGESTED": "guide"}

# GDS layers M2 to M7, darker going up
routing_layers = [
    (20, 0xe8ecf3),
    (30, 0xe2e7f0),
    (40, 0xdce2ed),
    (50, 0xd5dce9),
    (60, 0xced6e5),
    (70, 0xc6cfe1),
]

# Stipple patterns
solid, dotted = 0, 2

# Drawing order, lowest first
styles = [
    ("routing",       0xd5dce9, solid),
    ("corridor",      0xf4a050, dotted),
    ("label_back",    0xffffff, solid),
    ("macro",         0xe2e2e2, solid),
    ("macro_line",    0x404040, solid),
    ("core_line",     0xa0a0a0, solid),
    ("die_line",      0x000000, solid),
    ("region",        0x007a84, solid),
    ("corridor_text", 0xa04800, solid),
] + [("pin_" + key, colour, solid) for key, _, _, colour in pin_groups] + [
    ("text",          0x202020, solid),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("integration")
numbers = {name: index + 1 for index, (name, _, _) in enumerate(styles)}
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}

text_size  = 2.4
small_size = 2.2


# ============================================================================
# Shapes and text
# ============================================================================

def text_length(text, size):
    return len(text) * 0.78 * size


def outline(style, box, line):
    frame = db.Region(box.to_itype(layout.dbu)) - db.Region(box.enlarged(-line, -line).to_itype(layout.dbu))
    top.shapes(layers[style]).insert(frame)


def label(style, text, x, y, size, align="center", rotated=False, back=False):
    place = db.DTrans(db.DTrans.R90 if rotated else db.DTrans.R0, db.DVector(x, y))
    shape = db.DText(text, place, size, -1)
    shape.halign = db.DText.HAlignLeft if align == "left" else db.DText.HAlignCenter
    shape.valign = db.DText.VAlignCenter
    top.shapes(layers[style]).insert(shape)
    if back:
        length = text_length(text, size)
        start = -0.3 * size if align == "left" else -length / 2 - 0.3 * size
        box = db.DBox(start, -0.8 * size, start + length + 0.6 * size, 0.8 * size)
        top.shapes(layers["label_back"]).insert(place * box)


# ============================================================================
# Outline and fill corridor
# ============================================================================

outline("die_line", die, 0.35)
outline("core_line", core, 0.2)

# Port group of each pin
group_of = {}
for name, _, _ in pins:
    group_of[name] = next(key for key, _, prefixes, _ in pin_groups
                          if any(name.startswith(prefix) for prefix in prefixes))

# Span of the fill pins, die high
fill_x = [box.center().x for name, _, box in pins if group_of[name] == "fill"]
if fill_x:
    corridor = db.DBox(min(fill_x), die.bottom, max(fill_x), die.top)
    top.shapes(layers["corridor"]).insert(corridor)
    middle = corridor.center()
    label("corridor_text", "fill bus corridor", middle.x, middle.y + 1.8, text_size, back=True)
    label("corridor_text", f"x {corridor.left:.1f} to {corridor.right:.1f} um", middle.x, middle.y - 1.8,
          small_size, back=True)

# ============================================================================
# Macros
# ============================================================================

macro_legend = []
for master in sorted({master for _, master, _ in macros}):
    names = sorted((name for name, kind, _ in macros if kind == master),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    roles = macro_roles.get(master, [(master, master)])
    share = -(-len(names) // len(roles))
    for index, name in enumerate(names):
        short, _ = roles[index // share]
        box = next(box for macro, _, box in macros if macro == name)
        top.shapes(layers["macro"]).insert(box)
        outline("macro_line", box, 0.3)

        # Label inside, or beside a narrow macro
        text = f"{short} {index % share}"
        centre = box.center()
        if text_length(text, text_size) + 1.0 < box.width():
            label("text", text, centre.x, centre.y, text_size)
        elif centre.x < die.center().x:
            label("text", text, box.right + 0.8, centre.y, text_size, align="left", back=True)
        else:
            label("text", text, box.left - 0.8 - text_length(text, text_size), centre.y, text_size,
                  align="left", back=True)
    for role_index, (short, role) in enumerate(roles):
        count = len(names[role_index * share:(role_index + 1) * share])
        macro_legend.append(f"{short} 0 to {count - 1}, {role} ({master})")

# ============================================================================
# Placement regions
# ============================================================================

# One label per region, on its largest box
for name, kind, box in regions:
    outline("region", box, 0.35)
for name in dict.fromkeys(name for name, _, _ in regions):
    kind, box = max(((kind, box) for region, kind, box in regions if region == name), key=lambda item: item[1].area())
    text = f"{name} ({region_kinds.get(kind, kind.lower())})"
    centre = box.center()
    if text_length(text, small_size) < box.width() and 1.6 * small_size < box.height():
        label("region", text, centre.x, centre.y, small_size, back=True)
    elif centre.y > die.center().y:
        label("region", text, centre.x, box.bottom - 1.4 * small_size, small_size, back=True)
    else:
        label("region", text, centre.x, box.top + 1.4 * small_size, small_size, back=True)

# ============================================================================
# Pins
# ============================================================================

# Pin marks outside the die
mark_length = 3.0
mark_half   = 0.3
edges = {"north": [], "south": [], "east": [], "west": []}
for name, layer, box in pins:
    centre = box.center()
    distances = {
        "north": die.top - centre.y,
        "south": centre.y - die.bottom,
        "east":  die.right - centre.x,
        "west":  centre.x - die.left,
    }
    edge = min(distances, key=distances.get)
    along = centre.x if edge in ("north", "south") else centre.y
    edges[edge].append((along, name, layer))
    if edge == "north":
        mark = db.DBox(along - mark_half, die.top, along + mark_half, die.top + mark_length)
    elif edge == "south":
        mark = db.DBox(along - mark_half, die.bottom - mark_length, along + mark_half, die.bottom)
    elif edge == "east":
        mark = db.DBox(die.right, along - mark_half, die.right + mark_length, along + mark_half)
    else:
        mark = db.DBox(die.left - mark_length, along - mark_half, die.left, along + mark_half)
    top.shapes(layers["pin_" + group_of[name]]).insert(mark)

# Edge labels in two lanes
lane_gap   = 0.8
lane_pitch = 1.6 * small_size
for edge, marks in edges.items():
    marks.sort()
    runs = []
    for along, name, _ in marks:
        if runs and group_of[runs[-1][-1][1]] == group_of[name]:
            runs[-1].append((along, name))
        else:
            runs.append([(along, name)])

    lanes = [[], []]
    for run in runs:
        names = [name for _, name in run]
        bits = {}
        for name in names:
            bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
            bits.setdefault(bit[1] if bit else name, []).append(int(bit[2]) if bit else None)
        text = ", ".join(bus if None in found else f"{bus}[{max(found)}:{min(found)}]"
                         for bus, found in bits.items())

        # Bus names, or the group if crowded
        if len(names) > 3 and text_length(text, small_size) > run[-1][0] - run[0][0]:
            buses = list(bits)
            prefix = buses[0]
            while prefix and not all(bus.startswith(prefix) for bus in buses):
                prefix = prefix[:-1]
            title = next(title for key, title, _, _ in pin_groups if key == group_of[names[0]])
            text = f"{prefix if len(prefix) >= 3 else title} ({len(names)})"

        # First lane free of neighbours
        length = text_length(text, small_size)
        low, high = (die.left, die.right) if edge in ("north", "south") else (die.bottom, die.top)
        centre = min(max((run[0][0] + run[-1][0]) / 2, low + length / 2), high - length / 2)
        span = (centre - length / 2 - lane_gap, centre + length / 2 + lane_gap)
        lane = next((index for index, taken in enumerate(lanes)
                     if all(span[1] < other[0] or span[0] > other[1] for other in taken)), None)
        if lane is None:
            continue
        lanes[lane].append(span)

        offset = mark_length + lane_gap + small_size / 2 + lane * lane_pitch
        style = "pin_" + group_of[names[0]]
        if edge == "north":
            label(style, text, centre, die.top + offset, small_size)
        elif edge == "south":
            label(style, text, centre, die.bottom - offset, small_size)
        elif edge == "east":
            label(style, text, die.right + offset, centre, small_size, rotated=True)
        else:
            label(style, text, die.left - offset, centre, small_size, rotated=True)

# ============================================================================
# Legend
# ============================================================================

margin = mark_length + lane_gap + 2 * lane_pitch
canvas = db.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
row_pitch = 1.6 * text_size
column_x  = [canvas.left + 2.0, canvas.center().x + 2.0]
row_y     = canvas.bottom - row_pitch / 2

# Port groups with count, edges, layers
present = [group for group in pin_groups if group[0] in group_of.values()]
title_x = column_x[0] + 5.5
count_x = title_x + max(text_length(title, text_size) for _, title, _, _ in present) + 2.0
where_x = count_x + text_length("1,000 pins", text_size) + 4.0
for row, (key, title, _, _) in enumerate(present):
    members = [(name, layer) for name, layer, _ in pins if group_of[name] == key]
    sides = [edge for edge, marks in edges.items() if any(group_of[name] == key for _, name, _ in marks)]
    layer_names = sorted({layer for _, layer in members})
    y = row_y - row * row_pitch
    top.shapes(layers["pin_" + key]).insert(db.DBox(column_x[0], y - 0.4, column_x[0] + 4.0, y + 0.4))
    label("text", title, title_x, y, text_size, align="left")
    label("text", f"{len(members):,} pins", count_x, y, text_size, align="left")
    label("text", f"{' and '.join(sides)}, {' '.join(layer_names)}", where_x, y, text_size, align="left")

# Areas and macros
entries = [
    ("die_line", f"{block} die, {die.width():.2f} x {die.height():.2f} um"),
    ("core_line", f"core, {core.left - die.left:.2f} um inside the die"),
]
entries += [("macro", text) for text in macro_legend]
if fill_x:
    entries.append(("corridor", "fill bus corridor, span of the fill pins"))
if regions:
    entries.append(("region", "placement region"))
if gds_path:
    entries.append(("routing", "routing, M2 to M7"))
for row, (style, text) in enumerate(entries):
    y = row_y - row * row_pitch
    swatch = db.DBox(column_x[1], y - 1.0, column_x[1] + 4.0, y + 1.0)
    if style in ("die_line", "core_line", "region"):
        outline(style, swatch, 0.35)
    else:
        top.shapes(layers[style]).insert(swatch)
        if style == "macro":
            outline("macro_line", swatch, 0.3)
    label("text", text, column_x[1] + 5.5, y, text_size, align="left")

rows = max(len(entries), len(present))
canvas.bottom = row_y - rows * row_pitch

# ============================================================================
# View
# ============================================================================

view = lay.LayoutView()
view.show_layout(layout, False)

# Signal layers only
if gds_path:
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    for index, (number, _) in enumerate(routing_layers):
        options.layer_map.map(db.LayerInfo(number, 0), index, db.LayerInfo(number, 0))
    routing = db.Layout()
    routing.read(gds_path, options)
    if len(routing.top_cells()) != 1:
        sys.exit(f"integration_picture: {gds_path} has {len(routing.top_cells())} top cells, not one")
    extent = routing.top_cell().dbbox()
    if extent.empty() or not extent.inside(die.enlarged(1.0, 1.0)):
        sys.exit(f"integration_picture: M2 to M7 of {gds_path} span {extent}, not the die {die}")
    routing_view = view.show_layout(routing, True) + 1

# The view gives every layer it is shown an entry of its own, in palette
# colours, which would show through the stippled corridor.
view.clear_layers()
for name, colour, stipple in styles:
    sources = [(f"{numbers[name]}/0@1", colour)]
    if name == "routing" and gds_path:
        sources += [(f"{number}/0@{routing_view}", shade) for number, shade in routing_layers]
    for source, colour in sources:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = stipple
        node.width = 0
        view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "auto")
view.max_hier()

height = round(width * canvas.height() / canvas.width())
view.save_image_with_options(png_path, width, height, 0, 3, 0, canvas, False)
print(f"picture {png_path}: {len(macros)} macros, {len(regions)} region boxes, {len(pins)} pins"
      f"{', routing from ' + gds_path if gds_path else ''}")
