# Clock tree picture of a level

import re
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# Stage names, colours and drawn widths in pixels, upper stages first
STAGES = {
    "root": ("root stage", 0xc00000, 3.0),
    "tap": ("branch and tap stages", 0xf08000, 2.2),
    "ahb": ("AHB clock tree", 0x8a2be2, 1.8),
    "gate": ("gate stage", 0x109040, 1.3),
    "leaf": ("leaf stage", 0x5b8fd8, 1.0),
    "other": ("other clock nets", 0x808080, 1.0),
}

# Cells named in the picture
NAMED_CELLS = re.compile(r"^clock_(root|hub|lane_feed|branch_[a-z]+)$")

# Read the records
print(f"clock_picture: reading {shapes_file}")
design = ""
die = None
rows = []
macros = []
blocks = []
wires = {stage: [] for stage in STAGES}
lines = {stage: [] for stage in STAGES}
cells = []
with open(shapes_file) as stream:
    for line in stream:
        fields = line.split()
        kind = fields[0]
        if kind == "design":
            design = fields[1]
        elif kind == "die":
            die = [float(value) for value in fields[1:5]]
        elif kind == "row":
            rows.append([float(value) for value in fields[1:5]])
        elif kind in ("macro", "block"):
            (macros if kind == "macro" else blocks).append((fields[1], [float(value) for value in fields[2:6]]))
        elif kind == "wire":
            wires[fields[1]].append([float(value) for value in fields[3:7]])
        elif kind == "line":
            lines[fields[1]].append([float(value) for value in fields[2:6]])
        elif kind == "cell":
            cells.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
if die is None:
    sys.exit(f"FAIL clock_picture: no die in {shapes_file}")
if not any(wires.values()) and not any(lines.values()):
    sys.exit(f"FAIL clock_picture: no clock nets in {shapes_file}")

# Size the picture: the die with a margin, a band for the names of the cells near its south edge, and the legend
die_width = die[2] - die[0]
die_height = die[3] - die[1]
pixel = die_width * 1.04 / width
margin = die_width * 0.02
text_height = 13 * pixel
character = 11 * pixel
name_band = 3.2 * text_height
legend_height = 5.6 * text_height
frame = db.DBox(die[0] - margin, die[1] - name_band - legend_height, die[2] + margin, die[3] + margin)
height = int(round(frame.height() / pixel))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design or "clock_picture")
layer_numbers = {}


def layer(name):
    if name not in layer_numbers:
        layer_numbers[name] = layout.layer(len(layer_numbers) + 1, 0)
    return layer_numbers[name]


def widened(box, size):
    x0, y0, x1, y1 = box
    if x1 - x0 < size:
        middle = (x0 + x1) / 2
        x0, x1 = middle - size / 2, middle + size / 2
    if y1 - y0 < size:
        middle = (y0 + y1) / 2
        y0, y1 = middle - size / 2, middle + size / 2
    return db.DBox(x0, y0, x1, y1)


def marker(kind, x, y, size):
    if kind == "gate":
        half = size * 0.7
        points = [db.DPoint(x - half, y), db.DPoint(x, y + half), db.DPoint(x + half, y), db.DPoint(x, y - half)]
        return db.DPolygon(points)
    return db.DPolygon(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


def write_text(text, x, y, name="text"):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.halign = db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignBottom
    top.shapes(layer(name)).insert(label)


# Write a cell's name on a white ground, so that it stays legible over the wires
def write_name(text, x, y):
    ground = db.DBox(x - 3 * pixel, y - 4 * pixel, x + len(text) * character + 3 * pixel, y + text_height + 5 * pixel)
    top.shapes(layer("name_ground")).insert(ground)
    write_text(text, x, y)
    return ground


# Draw the rows as one merged area, the macros and the die
row_area = db.Region()
for box in rows:
    row_area.insert(db.DBox(*box).to_itype(layout.dbu))
top.shapes(layer("rows")).insert(row_area.merged())
for name, box in macros:
    top.shapes(layer("macros")).insert(db.DBox(*box))
for name, box in blocks:
    top.shapes(layer("block")).insert(db.DBox(*box))
    write_text(name, box[0] + 4 * pixel, box[3] - text_height - 8 * pixel, "block_text")
for edge in ((die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
             (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])):
    top.shapes(layer("die")).insert(widened(edge, pixel))

# Draw the clock wires, or flight lines, at their stage's width
counts = {}
for stage, (label, colour, size) in STAGES.items():
    for box in wires[stage]:
        top.shapes(layer(stage)).insert(widened(box, size * pixel))
    for x0, y0, x1, y1 in lines[stage]:
        top.shapes(layer(stage)).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], size * pixel))
    counts[stage] = len(wires[stage]) + len(lines[stage])

# Mark the tree's buffers and clock gates
named = []
for kind, stage, name, x, y in cells:
    size = (3.0 if stage == "leaf" else 5.0) * pixel
    top.shapes(layer(f"{stage}_cells")).insert(marker(kind, x, y, size))
    if NAMED_CELLS.match(name):
        named.append((x, y, name))

# Name the root and branch cells, joining the names of cells that stand together
groups = []
for x, y, name in sorted(named):
    if groups and abs(groups[-1][0] - x) + abs(groups[-1][1] - y) < 3.0:
        groups[-1][2].append(name)
    else:
        groups.append((x, y, [name]))

# Write the names of cells near the south edge below the die, with a leader line, to keep the channel clear
# A name goes left of its leader when the next leader would cross it.
south = [group for group in groups if group[1] < die[1] + 0.15 * die_height]
for index, (x, y, names) in enumerate(south):
    text = ", ".join(names)
    text_width = len(text) * character
    crowded = index + 1 < len(south) and south[index + 1][0] < x + text_width + 6 * pixel
    text_x = x - text_width - 3 * pixel if crowded else x + 3 * pixel
    text_y = die[1] - 1.6 * text_height
    top.shapes(layer("leader")).insert(widened((x, text_y + 0.5 * text_height, x, y), pixel))
    write_name(text, text_x, text_y)
for x, y, names in groups:
    if y >= die[1] + 0.15 * die_height:
        write_name(", ".join(names), x + 5 * pixel, y + 4 * pixel)

# Write the caption and legend below the die
y = die[1] - name_band - 1.4 * text_height
kind = "routed wires of every clock net" if any(wires.values()) else "flight lines from each clock driver to its loads"
write_text(f"{design} clock tree: {kind}, die {die_width:.1f} x {die_height:.1f} um", die[0], y)
y -= 1.8 * text_height
x = die[0]
for stage, (label, colour, size) in STAGES.items():
    if not counts[stage]:
        continue
    top.shapes(layer(stage)).insert(widened((x, y + 0.5 * text_height, x + 3 * text_height, y + 0.5 * text_height),
                                            size * pixel))
    write_text(label, x + 3.6 * text_height, y)
    x += 3.6 * text_height + (len(label) + 4) * character
y -= 1.8 * text_height
x = die[0] + 1.5 * text_height
top.shapes(layer("root_cells")).insert(marker("buffer", x, y + 0.5 * text_height, 6 * pixel))
write_text("buffer", x + 1.2 * text_height, y)
x += 1.2 * text_height + 10 * character
top.shapes(layer("gate_cells")).insert(marker("gate", x, y + 0.5 * text_height, 6 * pixel))
write_text("clock gate, each coloured by the stage that it drives", x + 1.2 * text_height, y)

# Colour the layers, each drawn over the ones before it
styles = [
    ("rows", 0xf3f3f3, 0xf3f3f3, 0),
    ("macros", 0xdcdcdc, 0x9a9a9a, 1),
    ("block", 0xece8f6, 0x7070a0, 2),
    ("die", 0x707070, 0x707070, 0),
]
for stage in reversed(STAGES):
    styles.append((stage, STAGES[stage][1], STAGES[stage][1], 0))
for stage in reversed(STAGES):
    styles.append((f"{stage}_cells", STAGES[stage][1], 0x000000, 1))
styles += [
    ("leader", 0x404040, 0x404040, 0),
    ("name_ground", 0xffffff, 0x404040, 1),
    ("block_text", 0x505080, 0x505080, 1),
    ("text", 0x202020, 0x202020, 1),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "2")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, fill, outline, line_width in styles:
    if name not in layer_numbers:
        continue
    info = layout.get_info(layer_numbers[name])
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = outline
    properties.dither_pattern = 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

# Render the frame, twice oversampled
view.save_image_with_options(png_file, width, height, 0, 2, 0, frame, False)
summary = ", ".join(f"{stage} {counts[stage]}" for stage in STAGES if counts[stage])
print(f"clock_picture: segments by stage: {summary}; {len(cells)} tree cells")
print(f"clock_picture: wrote {png_file} ({width} x {height})")
