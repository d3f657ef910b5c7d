# ----------------------------------------------------------------------------
# picture.py : floorplan picture of SRAMs, units, notch and pins
# ----------------------------------------------------------------------------

import os
import re

import pya



notch = [float(value) for value in os.environ["NOTCH_AREA"].split()]
sram = os.environ["SRAM_MACRO"]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", os.environ["PLATFORM"], "lef")

# Cell sizes from the LEF
sizes = {}
macro = None
for lef in ("sg13g2_stdcell.lef", sram + ".lef"):
    for line in open(os.path.join(lef_dir, lef)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Units by instance name, in drawing order; unnamed logic stays grey
units = [
    ("operand store", r"^u_compute\.u_opstore\.", 0xE07B39),
    ("bank engines", r"^u_history\.g_bank\[\d\]\.", 0x3A7BD5),
    ("lanes", r"^u_compute\.g_lane\[\d\]\.", 0xD64550),
    ("outer product", r"^u_history\.u_outer_product\.", 0x8E44AD),
    ("margin unit", r"^u_compute\.u_margin\.", 0x16A085),
    ("coefficient control", r"^u_compute\.(u_coef|u_pass_seq)\.", 0xF1C40F),
    ("control port", r"^u_control\.", 0x2ECC71),
    ("other logic", r".", 0x9A9A9A),
]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

text = open(def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pins = text[text.index("\nPINS"):text.index("END PINS")]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("sarm")
layers = {name: layout.layer(index, 0) for index, (name, _, _) in enumerate(units)}
sram_layer = layout.layer(100, 0)
notch_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
pin_layer = layout.layer(103, 0)
mark_layer = layout.layer(104, 0)
spare_layer = layout.layer(105, 0)
legend_layer = layout.layer(106, 0)
label_layer = layout.layer(107, 0)

# Instances to mark, such as an ECO's cells, one name a line
marked = set()
if "mark_file" in globals() and mark_file:
    marked = {line.strip().replace("\\", "") for line in open(mark_file) if line.strip()}
if "mark_label" not in globals() or not mark_label:
    mark_label = "ECO cells"

# A few marked cells among many spares are drawn larger
mark_half = float(mark_size) / 2 if "mark_size" in globals() and mark_size else 6.0

# Spare cells, one name a line. Only the first field of a line counts, so
# the spare table can be passed as it is.
spares = set()
if "spare_file" in globals() and spare_file:
    for line in open(spare_file):
        name = re.split(r"[,\s]", line.strip())[0].replace("\\", "")
        if name and not name.startswith("#") and name != "instance":
            spares.add(name)

def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)

for match in re.finditer(r"\n\s*- (\S+) (\S+)(.*?);", components, re.S):
    name, cell, rest = match.groups()
    placed = re.search(r"\+ (?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
    if not placed or cell not in sizes or cell.startswith("sg13g2_fill"):
        continue
    x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
    width, height = sizes[cell]
    if placed.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    shape = box(x, y, x + width, y + height)
    if cell == sram:
        top.shapes(sram_layer).insert(shape)
        continue
    name = name.replace("\\", "")
    # Marks are drawn 12 um wide, since a cell is a speck at this scale
    centre_x, centre_y = x + width / 2, y + height / 2
    if name in marked:
        top.shapes(mark_layer).insert(box(centre_x - mark_half, centre_y - mark_half,
                                          centre_x + mark_half, centre_y + mark_half))
    elif name in spares:
        top.shapes(spare_layer).insert(box(centre_x - 6, centre_y - 6, centre_x + 6, centre_y + 6))
    for unit, pattern, _ in units:
        if re.search(pattern, name):
            top.shapes(layers[unit]).insert(shape)
            break

top.shapes(notch_layer).insert(box(*notch))
top.shapes(die_layer).insert(box(*die))

# Pins are drawn larger than they are, so that each face shows
for statement in pins.split(";"):
    placed = re.search(r"\+ (?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if placed and "USE SIGNAL" in statement:
        x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
        top.shapes(pin_layer).insert(box(x - 8, y - 8, x + 8, y + 8))

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

# The legend stands in the notch, which holds no cells.
entries = [("SRAMs", sram_layer)] + [(unit, layers[unit]) for unit, _, _ in units] + [("pins", pin_layer)]
if marked:
    entries.append((mark_label, mark_layer))
if spares:
    entries.append(("spare cells", spare_layer))

line_pitch = 64
swatch = 36
font = pya.TextGenerator.default_generator()
magnification = swatch / font.dheight()
left, top_y = notch[0] + 40, notch[3] - 40
widest = 0
for number, (label, layer) in enumerate(entries):
    y = top_y - (number + 1) * line_pitch
    top.shapes(layer).insert(box(left + 20, y, left + 20 + swatch, y + swatch))
    words = font.text(label, layout.dbu, magnification).moved(round((left + 40 + swatch) / layout.dbu), round(y / layout.dbu))
    top.shapes(label_layer).insert(words)
    widest = max(widest, words.bbox().right * layout.dbu - left)
top.shapes(legend_layer).insert(box(left, top_y - (len(entries) + 0.6) * line_pitch, left + widest + 20, top_y))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The drawing goes through a GDS of its own, which the view loads.
drawing = os.path.splitext(png_file)[0] + "_drawing.gds"
layout.write(drawing)
view = pya.LayoutView()
index = view.load_layout(drawing, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

def show(layer_number, color, pattern, frame=None):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_number}/0"
    properties.fill_color = color
    properties.frame_color = frame if frame is not None else color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

show(102, 0xFFFFFF, 1, 0x000000)
show(101, 0x5D3A50, 0)
show(106, 0xFFFFFF, 0, 0x000000)
show(100, 0x8FD16A, 0, 0x3C6E2A)
for number, (unit, _, color) in reversed(list(enumerate(units))):
    show(number, color, 0)
show(103, 0x000000, 0)
show(104, 0xFF00FF, 0, 0x000000)
show(105, 0x00E5FF, 0, 0x00606E)
show(107, 0x000000, 0)

view.zoom_box(pya.DBox(die[0] - 40, die[1] - 40, die[2] + 40, die[3] + 40))
view.save_image(png_file, 1400, int(1400 * (die[3] - die[1] + 80) / (die[2] - die[0] + 80)))
print("picture: wrote " + png_file)
