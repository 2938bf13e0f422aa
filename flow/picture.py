"""Draw the placed block with every cell coloured by its unit.

Usage: picture.py DEF PNG [LEF ...]; PICTURE_HIGHLIGHT, a pattern of instance
names, or PICTURE_HIGHLIGHT_FILE, a list with one name at the start of each
line, draws those cells in red over the rest. PICTURE_MARKS, entries
FILE:RRGGBB, rings in that colour each box of FILE (lines of a name and a box
in um), such as the cells that an ECO added or took out.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
UNITS = [
    ("rings", r"u_ring_array", 0x4a90d9),
    ("match", r"u_match", 0xe07b39),
    ("management port", r"u_tm_port", 0xd94a8c),
    ("intake", r"u_intake", 0x3fae5a),
    ("queue writer", r"u_queue_writer", 0x9b59b6),
    ("memory port", r"u_mem_port", 0xc9b200),
    ("APB, TAP, BIST", r"u_apb_regs|u_tap|u_mbist|reset_sync", 0x8c8c8c),
]
if os.environ.get("PICTURE_HIGHLIGHT"):
    UNITS.insert(0, ("highlighted", os.environ["PICTURE_HIGHLIGHT"], 0xe0201c))
highlighted = set()
if os.environ.get("PICTURE_HIGHLIGHT_FILE"):
    highlighted = {line.split()[0] for line in open(os.environ["PICTURE_HIGHLIGHT_FILE"]) if line.strip()}
    UNITS.insert(0, ("highlighted", None, 0xe0201c))
OTHER = ("logic without a unit name, buffers and clock tree", 0xcfcfcf)
MACRO = ("SRAM", 0x303030)

def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

# CELL SIZES
sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("picture: no cell sizes read from the LEF files")

# PLACEMENT
text = open(def_path).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
if not placed:
    sys.exit("picture: no placed components in " + def_path)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ipc")
layers = {}
for name, _, colour in UNITS + [(OTHER[0], None, OTHER[1]), (MACRO[0], None, MACRO[1])]:
    layers[name] = (layout.layer(len(layers) + 1, 0), colour)

drawn = 0
for instance, master, x, y, orient in placed:
    if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    if master.startswith("fakeram"):
        unit = MACRO[0]
    else:
        unit = next((name for name, pattern, _ in UNITS
                     if (instance in highlighted if pattern is None else re.search(pattern, instance))), OTHER[0])
    left, bottom = int(x) / units_per_um, int(y) / units_per_um
    top.shapes(layers[unit][0]).insert(db.DBox(left, bottom, left + width, bottom + height))
    drawn += 1
boundary = layout.layer(100, 0)
top.shapes(boundary).insert(db.DBox(*die))

# MARKS
# A ring of 3 um around each box, so that a single buffer shows at this scale.
marks = []
for entry in os.environ.get("PICTURE_MARKS", "").split():
    path, colour = entry.rsplit(":", 1)
    layer = layout.layer(101 + len(marks), 0)
    marks.append((layer, int(colour, 16)))
    for line in open(path):
        words = line.split("\t") if "\t" in line else line.split()
        if len(words) < 5:
            sys.exit("picture: a mark needs a name and a box: " + line.strip())
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(layer).insert(db.DBox(centre_x - 1.5, centre_y - 1.5, centre_x + 1.5, centre_y + 1.5))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (index, colour) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source_layer_index = boundary
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
for layer, colour in marks:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width_px = 1200
view.save_image(png_path, width_px, int(width_px * (die[3] - die[1]) / (die[2] - die[0])))
print(f"picture: {drawn} cells and macros drawn to {png_path}")
