import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

# arguments: DEF, output PNG, LEF files...
def_file, png_file = sys.argv[1:3]
lef_files = [os.path.abspath(path) for path in sys.argv[3:]]

# placement and pins only
options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_fills = False
config.produce_pins = True
config.produce_labels = True

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()
dbu = source.dbu
die = top.bbox()

# the reader leaves the masters empty, so their outlines come from the LEF sizes
sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = db.Box(0, 0, round(float(words[1]) / dbu), round(float(words[3]) / dbu))

# instances by kind
physical = ("FILLER", "DECAP", "TAPCELL", "VIA")
macros = []
cells = []
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(physical) or name not in sizes:
        continue
    box = inst.trans * sizes[name]
    if name.startswith("fake"):
        macros.append((name, box))
    else:
        cells.append(box)

# pins by interface
interfaces = [
    ("pass-through", ("pt_",), 0xd1006f),
    ("link", ("ltx_", "lrx_"), 0x1f5fbf),
    ("memory side", ("mc_",), 0x0b8f5a),
    ("register port", ("reg_",), 0x7b3fa0),
    ("clock, reset, scan", ("clk", "rst", "scan", "test"), 0x202020),
]
pins = {label: [] for label, _, _ in interfaces}
for index in source.layer_indexes():
    info = source.get_info(index)
    if not info.name.endswith(".LABEL"):
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text():
            continue
        for label, prefixes, _ in interfaces:
            if shape.text.string.startswith(prefixes):
                pins[label].append(db.Point(shape.text.x, shape.text.y))
                break

pin_count = sum(len(points) for points in pins.values())
print(f"{len(macros)} macros, {len(cells)} cells, {pin_count} pins")
if not macros or not cells or not pin_count:
    sys.exit("picture_small: the DEF gave no macros, cells or pins to draw")

# cell density on a grid of bins, against the area that macros leave free
bin_size = round(2.0 / dbu)
columns = math.ceil(die.width() / bin_size)
rows = math.ceil(die.height() / bin_size)
cell_area = [[0.0] * rows for _ in range(columns)]
free_area = [[float(bin_size * bin_size)] * rows for _ in range(columns)]


def spread(box, grid, sign):
    for i in range(max(0, box.left // bin_size), min(columns, (box.right - 1) // bin_size + 1)):
        for j in range(max(0, box.bottom // bin_size), min(rows, (box.top - 1) // bin_size + 1)):
            width = min(box.right, (i + 1) * bin_size) - max(box.left, i * bin_size)
            height = min(box.top, (j + 1) * bin_size) - max(box.bottom, j * bin_size)
            if width > 0 and height > 0:
                grid[i][j] += sign * width * height


for box in cells:
    spread(box, cell_area, 1)
for _, box in macros:
    spread(box, free_area, -1)

# canvas and layer styles
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
styles = []


def layer(fill, frame=None, width=1):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame if frame is not None else fill, width))
    return index


# density tiles
ramp = [0xfdf1d8, 0xfbdcaa, 0xf7c27a, 0xf0a052, 0xe07c34, 0xc45a22, 0x9a3d14]
levels = [layer(colour) for colour in ramp]
for i in range(columns):
    for j in range(rows):
        if free_area[i][j] < 0.25 * bin_size * bin_size or cell_area[i][j] <= 0:
            continue
        density = min(1.0, cell_area[i][j] / free_area[i][j])
        level = min(len(ramp) - 1, int(density * len(ramp)))
        tile = db.Box(i * bin_size, j * bin_size, (i + 1) * bin_size, (j + 1) * bin_size) & die
        canvas.shapes(levels[level]).insert(tile)

# macros and die
sram_colour = (0x687c97, 0x22324a)
table_colour = (0x4f9a94, 0x1d4d49)
sram_layer = layer(*sram_colour, width=2)
table_layer = layer(*table_colour, width=2)
for name, box in macros:
    canvas.shapes(table_layer if name.startswith("fakeregfile_128x64") else sram_layer).insert(box)
die_layer = layer(0x303030)
corners = [die.p1, db.Point(die.left, die.top), die.p2, db.Point(die.right, die.bottom), die.p1]
canvas.shapes(die_layer).insert(db.Path(corners, round(0.5 / dbu)))

# pin marks, drawn outward from the edge each pin is on
mark_length = round(5.0 / dbu)
mark_half = round(0.3 / dbu)
pin_layers = {}
for label, _, colour in interfaces:
    pin_layers[label] = layer(colour)
    for point in pins[label]:
        gaps = {"west": point.x - die.left, "east": die.right - point.x,
                "south": point.y - die.bottom, "north": die.top - point.y}
        edge = min(gaps, key=gaps.get)
        if edge == "west":
            mark = db.Box(die.left - mark_length, point.y - mark_half, die.left, point.y + mark_half)
        elif edge == "east":
            mark = db.Box(die.right, point.y - mark_half, die.right + mark_length, point.y + mark_half)
        elif edge == "south":
            mark = db.Box(point.x - mark_half, die.bottom - mark_length, point.x + mark_half, die.bottom)
        else:
            mark = db.Box(point.x - mark_half, die.top, point.x + mark_half, die.top + mark_length)
        canvas.shapes(pin_layers[label]).insert(mark)

# text as polygons, because text objects get an origin mark in the picture
font = db.TextGenerator.default_generator()
text_height = 5.0
white_text = layer(0xffffff)
dark_text = layer(0x202020)


def write(index, string, x, y, align="center"):
    glyphs = font.text(string, dbu, text_height / font.dheight())
    box = glyphs.bbox()
    dx = round(x / dbu) - (box.center().x if align == "center" else box.left)
    dy = round((y - 0.35 * text_height) / dbu)
    canvas.shapes(index).insert(glyphs.moved(dx, dy))
    return box.width() * dbu


# row labels
rams = [box for name, box in macros if name.startswith("fakeram")]
north = sorted((box for box in rams if box.center().y > die.center().y), key=lambda box: box.left)
south = sorted((box for box in rams if box.center().y < die.center().y), key=lambda box: box.left)
for row, buffer in ((north, "read data buffer"), (south, "write data buffer")):
    y = row[0].center().y * dbu
    write(white_text, "replay", row[0].center().x * dbu, y)
    write(white_text, buffer, (row[1].left + row[-1].right) / 2 * dbu, y)

# legend under the die
key = 4.0
x = die.left * dbu
y = die.bottom * dbu - 12.0
entries = [("SRAM", sram_colour[0]), ("command table", table_colour[0])]
for label, colour in entries:
    swatch = layer(colour)
    canvas.shapes(swatch).insert(db.DBox(x, y - key / 2, x + key, y + key / 2).to_itype(dbu))
    x += key + 2.0 + write(dark_text, label, x + key + 2.0, y, "left") + 6.0
for k, level in enumerate(levels):
    canvas.shapes(level).insert(db.DBox(x + k * 2.0, y - key / 2, x + (k + 1) * 2.0, y + key / 2).to_itype(dbu))
write(dark_text, "cell density, low to high", x + 2.0 * len(levels) + 2.0, y, "left")
x = die.left * dbu
y -= 7.0
for label, _, colour in interfaces:
    canvas.shapes(pin_layers[label]).insert(db.DBox(x, y - key / 2, x + key, y + key / 2).to_itype(dbu))
    x += key + 2.0 + write(dark_text, label, x + key + 2.0, y, "left") + 6.0

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, width in styles:
    node = lay.LayerPropertiesNode()
    info = picture.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

area = db.DBox(die.left * dbu - 8.0, die.bottom * dbu - 26.0, die.right * dbu + 8.0, die.top * dbu + 8.0)
width = 900
height = round(width * area.height() / area.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, area, False)

if not os.path.exists(png_file) or os.path.getsize(png_file) < 10000:
    sys.exit(f"picture_small: {png_file} was not written or is nearly empty")
print(f"{png_file}: {width} x {height} pixels, {os.path.getsize(png_file)} bytes")
