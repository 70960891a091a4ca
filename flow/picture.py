# ----------------------------------------------------------------------------
# picture.py
# Layout picture with cells coloured by unit
# ----------------------------------------------------------------------------

import sys
import pya

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

units = [
    ("line_buffer", "Line buffer",          0x2f6fd0),
    ("vertical",    "Vertical resampler",   0xe07b1a),
    ("horizontal",  "Horizontal resampler", 0x2ca02c),
    ("demosaic",    "Demosaic",             0xe377c2),
    ("shadow",      "Configuration shadow", 0x8a4fc8),
    ("pixel",       "Other pixel logic",    0x14b8c8),
    ("always_on",   "Always-on logic",      0xd4b000),
    ("eco",         "Release 1.1 ECO cells", 0x101010),
    ("spare",       "Spare cells",          0xc81e5a),
    ("buffer",      "Added buffers", 0xa0a0a0),
]
unit_names = [unit for unit, _, _ in units]

# The frame counters are ECO cells only in release 1.1's layout. A fresh
# layout synthesizes them, and its picture names them as counters.
if "counter_title" in globals() and counter_title:
    units = [(unit, counter_title if unit == "eco" else title, colour) for unit, title, colour in units]

macro_colour = 0x5a6270
strip_colour = 0xfff1b8
seam_colour  = 0xd01010
ink          = 0x202020

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given as a number.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


die = None
regions = {}
macros = []
channels = []
cells = {unit: [] for unit in unit_names}

with open(boxes) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "core":
                pass
            elif fields[0] == "region":
                regions[fields[1]] = [float(value) for value in fields[2:6]]
            elif fields[0] == "blockage":
                if fields[1] == "soft":
                    channels.append([float(value) for value in fields[2:6]])
            elif fields[0] == "macro":
                macros.append([float(value) for value in fields[2:6]])
            elif fields[0] == "cell":
                cells[fields[1]].append(([float(value) for value in fields[2:6]], fields[6]))
            else:
                raise ValueError(fields[0])
        except (IndexError, KeyError, ValueError):
            fail(f"{boxes} line {number} not understood: {line.strip()}")

missing = [name for name in ("PD_PIX", "ALWAYS_ON") if name not in regions]
if die is None or missing or not macros or not any(cells.values()):
    fail(f"{boxes} lacks the die, a region ({' '.join(missing)}), the macros or the cells")

# ----------------------------------------------------------------------------
# Unit figures
# ----------------------------------------------------------------------------

# Area-weighted centroid and bounding box of each unit, in um.
rows = []
for unit, title, _ in units:
    boxes_of_unit = [box for box, _ in cells[unit]]
    if not boxes_of_unit:
        rows.append((title, 0, 0.0, None, None))
        continue
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes_of_unit)
    cx = sum((x0 + x1) / 2 * (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes_of_unit) / area
    cy = sum((y0 + y1) / 2 * (x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes_of_unit) / area
    bounds = (min(b[0] for b in boxes_of_unit), min(b[1] for b in boxes_of_unit),
              max(b[2] for b in boxes_of_unit), max(b[3] for b in boxes_of_unit))
    rows.append((title, len(boxes_of_unit), area, (cx, cy), bounds))

table_lines = [
    f"{'Unit':26s} {'Cells':>7s} {'Area um2':>9s} {'Centroid x, y':>15s}   Bounding box x0, y0 - x1, y1",
]
for title, count, area, centroid, bounds in rows:
    if centroid is None:
        table_lines.append(f"{title:26s} {count:7d} {area:9.1f}")
        continue
    table_lines.append(
        f"{title:26s} {count:7d} {area:9.1f} {centroid[0]:7.1f},{centroid[1]:6.1f}   "
        f"{bounds[0]:6.1f},{bounds[1]:6.1f} - {bounds[2]:6.1f},{bounds[3]:6.1f}")
print("\n".join(table_lines))
if "table" in globals() and table:
    with open(table, "w") as report:
        report.write("\n".join(table_lines) + "\n")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_index = {}


def layer(name, number):
    layer_index[name] = layout.layer(number, 0, name)
    return layer_index[name]


def add_box(name, x0, y0, x1, y1):
    top.shapes(layer_index[name]).insert(pya.DBox(x0, y0, x1, y1))


font = pya.TextGenerator.default_generator()


def add_text(name, text, x, y, size):
    glyphs = font.text(text, layout.dbu, size / font.dheight())
    glyphs.move(pya.DVector(x, y - size / 2).to_itype(layout.dbu))
    top.shapes(layer_index[name]).insert(glyphs)


layer("strip", 1)
layer("channel", 2)
layer("macro", 3)
for number, unit in enumerate(unit_names, 10):
    layer(unit, number)
layer("seam", 30)
layer("die", 31)
layer("text", 32)

die_x0, die_y0, die_x1, die_y1 = die
pixel = regions["PD_PIX"]
strip = regions["ALWAYS_ON"]

# The strip is shown from the seam to the east edge of the die, and the
# seam as a band a little wider than it is, so that it stays visible.
seam_x = (pixel[2] + strip[0]) / 2
add_box("strip", strip[0], die_y0, die_x1, die_y1)
add_box("seam", seam_x - 0.8, die_y0, seam_x + 0.8, die_y1)
for box in channels:
    add_box("channel", *box)
for box in macros:
    add_box("macro", *box)
for unit in unit_names:
    for box, _ in cells[unit]:
        add_box(unit, *box)
add_box("die", die_x0, die_y0, die_x1, die_y1)

# Legend below the die, in three columns.
die_width = die_x1 - die_x0
text_size = 0.018 * die_width
legend = [(unit, title) for unit, title, _ in units[:7]] + [
    ("macro", "Line-buffer SRAM")] + [unit[:2] for unit in units[7:]] + [
    ("strip", "Always-on strip"), ("seam", "Seam")]
columns = 3
for index, (name, title) in enumerate(legend):
    x = die_x0 + (index % columns) * die_width / columns
    y = die_y0 - 2.2 * text_size - (index // columns) * 2.0 * text_size
    add_box(name, x, y - 0.6 * text_size, x + 1.2 * text_size, y + 0.6 * text_size)
    add_text("text", title, x + 1.8 * text_size, y, text_size)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("no-stipple", "false")
view.show_layout(layout, False)
view.max_hier()


def style(name, colour, frame=None, stipple=0, width_px=1, transparent=False):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index[name]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = stipple
    properties.width = width_px
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
style("strip", strip_colour, frame=0xc8a800)
style("channel", 0xffffff, frame=0xb8bcc4, stipple=5)
style("macro", 0xdfe3ea, frame=macro_colour, width_px=2)
for unit, _, colour in units:
    style(unit, colour)
style("seam", seam_colour)
style("die", ink, stipple=1, width_px=2)
style("text", ink)

view.zoom_fit()
view.save_image(out, int(width), int(height))
