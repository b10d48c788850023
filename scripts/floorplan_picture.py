# ============================================================================
# floorplan_picture.py: draw the top's floorplan dump as PNG
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

dump_file = sys.argv[1]
png_file = sys.argv[2]

# Cell groups: layer, colour, legend text
cell_groups = {
    "request_splitter":    (1,  0x1f77b4, "u_request_splitter"),
    "request_table":       (2,  0x17becf, "u_request_table"),
    "credit_pool":         (3,  0x2ca02c, "u_credit_pool"),
    "order_scoreboard":    (4,  0xd62728, "u_order_scoreboard"),
    "completion_combiner": (5,  0xff7f0e, "u_completion_combiner"),
    "register_port":       (6,  0x9467bd, "u_register_port"),
    "reset_control":       (7,  0xe377c2, "u_reset_control"),
    "clock_tree":          (8,  0x8c564b, "clock tree"),
    "scan":                (9,  0xbcbd22, "scan cells"),
    "spare":               (10, 0x000000, "spare cells"),
    "port_buffer":         (11, 0x6b6b6b, "port buffers"),
    "other":               (12, 0xb0b0b0, "other top cells"),
}

# Pin groups: layer, colour, label at the edge
pin_groups = {
    "root_port":     (21, 0x006d2c, "rp_*"),
    "fabric0":       (22, 0x08306b, "fab0_*"),
    "fabric1":       (22, 0x08306b, "fab1_*"),
    "fabric2":       (22, 0x08306b, "fab2_*"),
    "fabric3":       (22, 0x08306b, "fab3_*"),
    "register_port": (23, 0x7a0177, "csr_*"),
    "scan_test":     (24, 0x969600, "scan"),
    "clock_reset":   (25, 0xcb181d, "clk, rst"),
}
pin_legend = [
    (21, "rp_* pins"),
    (22, "fab0_* to fab3_* pins"),
    (23, "csr_* pins"),
    (24, "scan and test pins"),
    (25, "clock and reset pins"),
]

die_layer = 30
slice_layer = 31
macro_layer = 32
text_layer = 40
layer_styles = {
    die_layer:   (0x000000, 0xffffff, False),
    slice_layer: (0x707070, 0xececec, True),
    macro_layer: (0x303030, 0x303030, True),
    text_layer:  (0x000000, 0x000000, True),
}

# Sizes in um
pin_depth = 4.0
pin_width = 0.8
label_gap = 3.0
cluster_gap = 20.0
legend_top = 18.0
legend_pitch = 9.0
swatch = 5.0
swatch_gap = 3.0
margin = 6.0
picture_width = 800
char_pixels = 8
line_pixels = 12

# ============================================================================
# Dump
# ============================================================================

def fail(text):
    print(f"ERROR  {text}")
    sys.exit(1)

die = None
slices = []
macros = []
cells = []
pins = []
try:
    with open(dump_file) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind == "die" and len(fields) == 5:
                    die = db.DBox(*map(float, fields[1:5]))
                elif kind == "slice" and len(fields) == 6:
                    slices.append((fields[1], db.DBox(*map(float, fields[2:6]))))
                elif kind == "macro" and len(fields) == 6:
                    macros.append((fields[1], db.DBox(*map(float, fields[2:6]))))
                elif kind == "cell" and len(fields) == 6 and fields[1] in cell_groups:
                    cells.append((fields[1], db.DBox(*map(float, fields[2:6]))))
                elif kind == "pin" and len(fields) == 7 and fields[1] in pin_groups \
                        and fields[2] in ("north", "south", "east", "west"):
                    pins.append((fields[1], fields[2], db.DBox(*map(float, fields[3:7]))))
                else:
                    fail(f"{dump_file}:{number}: cannot read '{line.strip()}'")
            except ValueError:
                fail(f"{dump_file}:{number}: bad number in '{line.strip()}'")
except OSError as error:
    fail(f"cannot read {dump_file}: {error}")

for name, found in (("die", die), ("slice", slices), ("macro", macros),
                    ("cell", cells), ("pin", pins)):
    if not found:
        fail(f"{dump_file} holds no {name}")

# ============================================================================
# Layout of rectangles
# ============================================================================

view = lay.LayoutView()
view_index = view.create_layout(True)
layout = view.cellview(view_index).layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")

def shapes(number):
    return top.shapes(layout.layer(db.LayerInfo(number, 0)))

def label(text, x, y, halign, valign):
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.halign = halign
    shape.valign = valign
    shapes(text_layer).insert(shape)

left = db.HAlign.HAlignLeft
center = db.HAlign.HAlignCenter
right = db.HAlign.HAlignRight
middle = db.VAlign.VAlignCenter
top_align = db.VAlign.VAlignTop

# Die, partitions and macros
shapes(die_layer).insert(die)
for name, box in slices:
    shapes(slice_layer).insert(box)
    label(name, box.center().x, box.center().y, center, middle)
for name, box in macros:
    shapes(macro_layer).insert(box)

# Standard cells, merged a group at a time
regions = {}
for group, box in cells:
    regions.setdefault(group, db.Region()).insert(box.to_itype(layout.dbu))
for group, region in regions.items():
    shapes(cell_groups[group][0]).insert(region.merged())

# Pins as marks outside the die
edge_pins = {}
for group, edge, box in pins:
    center_point = box.center()
    if edge in ("south", "north"):
        along = center_point.x
        y = die.bottom - pin_depth if edge == "south" else die.top
        mark = db.DBox(along - pin_width / 2, y, along + pin_width / 2, y + pin_depth)
    else:
        along = center_point.y
        x = die.left - pin_depth if edge == "west" else die.right
        mark = db.DBox(x, along - pin_width / 2, x + pin_depth, along + pin_width / 2)
    shapes(pin_groups[group][0]).insert(mark)
    edge_pins.setdefault((group, edge), []).append(along)

# One label a group and edge, at its largest run of pins
edge_labels = []
for (group, edge), positions in edge_pins.items():
    positions.sort()
    runs = [[positions[0]]]
    for position in positions[1:]:
        if position - runs[-1][-1] > cluster_gap:
            runs.append([])
        runs[-1].append(position)
    largest = max(runs, key=len)
    edge_labels.append((pin_groups[group][2], edge, (largest[0] + largest[-1]) / 2))

offset = pin_depth + label_gap
for text, edge, along in edge_labels:
    if edge == "south":
        label(text, along, die.bottom - offset, center, top_align)
    elif edge == "north":
        label(text, along, die.top + offset, center, db.VAlign.VAlignBottom)
    elif edge == "west":
        label(text, die.left - offset, along, right, middle)
    else:
        label(text, die.right + offset, along, left, middle)

# ============================================================================
# Extent
# ============================================================================

# Text is drawn at a fixed size in pixels, so the side labels' width in um
# follows from the picture's scale, which in turn depends on that width
def side_chars(edge):
    return max((len(text) for text, side, _ in edge_labels if side == edge), default=0)

label_share = (side_chars("west") + side_chars("east")) * char_pixels / picture_width
extent_width = (die.width() + 2 * (offset + margin)) / (1 - label_share)
um_per_pixel = extent_width / picture_width
extent_left = die.left - offset - side_chars("west") * char_pixels * um_per_pixel - margin
extent_top = die.top + margin
if side_chars("north"):
    extent_top += offset + line_pixels * um_per_pixel

# ============================================================================
# Legend
# ============================================================================

def cell_entries(*names):
    return [(cell_groups[name][0], cell_groups[name][2]) for name in names]

columns = [
    cell_entries("request_splitter", "request_table", "credit_pool", "order_scoreboard",
                 "completion_combiner"),
    cell_entries("register_port", "reset_control", "clock_tree", "scan", "spare"),
    cell_entries("port_buffer", "other")
    + [(slice_layer, "rsc_slice partition"), (macro_layer, "request table macro")],
    pin_legend,
]

# Columns as wide as their text, spread over the picture
widths = [swatch + swatch_gap + max(len(text) for _, text in entries) * char_pixels * um_per_pixel
          for entries in columns]
column_gap = (extent_width - 2 * margin - sum(widths)) / (len(columns) - 1)
legend_y = die.bottom - pin_depth - legend_top
x = extent_left + margin
for width, entries in zip(widths, columns):
    for row, (number, text) in enumerate(entries):
        y = legend_y - row * legend_pitch
        shapes(number).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        label(text, x + swatch + swatch_gap, y, left, middle)
    x += width + column_gap
legend_bottom = legend_y - (max(len(entries) for entries in columns) - 1) * legend_pitch - swatch / 2

# ============================================================================
# Picture
# ============================================================================

styles = dict(layer_styles)
for number, colour, _ in list(cell_groups.values()) + list(pin_groups.values()):
    styles[number] = (colour, colour, True)

view.select_cell(top.cell_index(), view_index)
for number, (frame, fill, filled) in sorted(styles.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-point-mode", "false")
view.max_hier()

extent = db.DBox(extent_left, legend_bottom - margin, extent_left + extent_width, extent_top)
picture_height = round(picture_width * extent.height() / extent.width())
view.save_image_with_options(png_file, picture_width, picture_height, 0, 2, 0, extent, False)
print(f"wrote {png_file}, {picture_width} x {picture_height} px")
