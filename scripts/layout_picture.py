"""Floorplan picture of a placed or routed layout for the README, run as:
klayout -zz -rd layout_def=LAYOUT.def -rd png=OUT.png -rd lef_dir=LEF_DIR -rd macros="BANK RECORD" \
    -r scripts/layout_picture.py
"""

import os
import struct
import sys
import zlib

import pya


def fail(message):
    # klayout ends with status 0 on a SystemExit that carries a message, so
    # the status is given explicitly.
    sys.stderr.write(f"layout_picture: {message}\n")
    sys.exit(1)


# Inputs
for argument in ("layout_def", "png", "lef_dir", "macros"):
    if argument not in globals():
        fail(f"missing -rd {argument}=...")

lef_names = ["asap7_tech_1x_201209.lef"]
lef_names += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
macro_names = tuple(macros.split())
lef_names += [f"{name}.lef" for name in macro_names]
lef_files = [os.path.join(lef_dir, name) for name in lef_names]
for path in [layout_def] + lef_files:
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")

# Placement only
options = pya.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"
config.produce_pins = True
config.pins_suffix = ".PIN"
config.produce_lef_pins = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False
config.produce_labels = False

design = pya.Layout()
try:
    design.read(layout_def, options)
except Exception as error:
    fail(f"cannot read {layout_def}: {error}")
if len(design.top_cells()) != 1:
    fail(f"{layout_def} holds no single design")
top = design.top_cell()

die = pya.DBox()
outline = design.find_layer(pya.LayerInfo("OUTLINE"))
if outline is not None:
    for shape in top.shapes(outline).each():
        die += shape.dbbox()
if die.empty() or die.area() == 0:
    fail(f"{layout_def} has no DIEAREA")

# Cell sizes
# The reader leaves library cells empty when their pins and obstructions are
# not read, so the outlines come from the LEF sizes.
sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = pya.DBox(0, 0, float(words[1]), float(words[3]))

# Units
# ifq_pack has no registers, and synthesis dissolves it into ifq_front, so the
# front's own cells are the pack network and its expanders. The cells that
# synthesis moved up into ifq_back serve the queue banks, block table and
# records more than the dequeue, and are drawn with the queue.
units = [
    ("front", "input and window", 0x0072B2),
    ("pack", "pack and merge", 0xE69F00),
    ("queue", "queue and records", 0x009E73),
    ("dequeue", "dequeue and output", 0xD55E00),
    ("test", "ring, TAP, BIST", 0xCC79A7),
    ("spare", "spare cells", 0x000000),
]
physical_prefixes = ("TAPCELL", "FILLER", "DECAP")


def unit_of(name):
    if name.startswith("spare_"):
        return "spare"
    if name.startswith(("u_front.u_pack.", "u_front.u_merge.")):
        return "pack"
    if name.startswith("u_front."):
        return "front" if "." in name[len("u_front."):] else "pack"
    if name.startswith(("u_back.u_dequeue.", "u_back.u_output.", "u_back.u_credits.")):
        return "dequeue"
    if name.startswith("u_back."):
        return "queue"
    if name.startswith(("u_ring.", "u_tap.", "u_bist.", "u_cfg.")):
        return "test"
    return "other"


cells = {unit: [] for unit, _, _ in units}
cells["other"] = []
macros = {master: [] for master in macro_names}

# Vias of the power grid come in as instances too, without a name.
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    name = str(name).replace("\\", "")
    master = instance.cell.name
    if master not in sizes:
        fail(f"{layout_def}: {name} is a {master}, which no LEF describes")
    box = instance.dcplx_trans * sizes[master]
    if master in macros:
        macros[master].append(box)
    elif not master.startswith(physical_prefixes):
        cells[unit_of(name)].append(box)

for unit, label, _ in units:
    if not cells[unit]:
        fail(f"{layout_def} has no cells of the unit '{label}'")
for master, boxes in macros.items():
    if not boxes:
        fail(f"{layout_def} has no {master}")

# Edge pins
# The grid's own pins are stripes over the die, which are left out.
edge_reach = 1.0
pins = []
for index in design.layer_indexes():
    if not design.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        center = shape.dbbox().center()
        gaps = {
            "west": center.x - die.left,
            "east": die.right - center.x,
            "south": center.y - die.bottom,
            "north": die.top - center.y,
        }
        edge = min(gaps, key=gaps.get)
        if gaps[edge] <= edge_reach:
            pins.append((edge, center))
if not pins:
    fail(f"{layout_def} has no pins on the die edge")

# Picture layers
# Layers later in the list are drawn over earlier ones.
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
styles = []


def add_layer(name, fill, frame, pattern, width):
    index = picture.layer(pya.LayerInfo(name))
    styles.append((index, fill, frame, pattern, width))
    return canvas.shapes(index)


unit_shapes = {unit: add_layer(unit, color, color, 0, 1) for unit, _, color in units}
unit_shapes["other"] = add_layer("other", 0xc4c4c4, 0xc4c4c4, 0, 1)
macro_shapes = add_layer("macro", 0xf7f7f7, 0x202020, 0, 2)
pin_shapes = add_layer("pin", 0x202020, 0x202020, 0, 1)
die_shapes = add_layer("die", 0x202020, 0x202020, 1, 2)
text_shapes = add_layer("text", 0x202020, 0x202020, 0, 1)

# Placement
for unit, boxes in cells.items():
    for box in boxes:
        unit_shapes[unit].insert(box)
for boxes in macros.values():
    for box in boxes:
        macro_shapes.insert(box)
die_shapes.insert(die)

# A pin is far smaller than a pixel, so each is drawn as a tick reaching in
# from its edge.
tick_length = 2.0
tick_half_width = 0.25
for edge, center in pins:
    if edge == "west":
        tick = pya.DBox(die.left, center.y - tick_half_width, die.left + tick_length, center.y + tick_half_width)
    elif edge == "east":
        tick = pya.DBox(die.right - tick_length, center.y - tick_half_width, die.right, center.y + tick_half_width)
    elif edge == "south":
        tick = pya.DBox(center.x - tick_half_width, die.bottom, center.x + tick_half_width, die.bottom + tick_length)
    else:
        tick = pya.DBox(center.x - tick_half_width, die.top - tick_length, center.x + tick_half_width, die.top)
    pin_shapes.insert(tick)

# Legend
# Three entries a row under the die. The text is drawn as polygons, so it
# scales with the picture.
legend = [(unit_shapes[unit], label) for unit, label, _ in units]
legend += [
    (unit_shapes["other"], "buffers and top level"),
    (macro_shapes, "SRAM macro"),
    (pin_shapes, "pins"),
]
font = pya.TextGenerator.default_generator()
text_height = 4.0
swatch = 4.0
texts = [font.text(label, picture.dbu, text_height / font.dheight()) for _, label in legend]
columns = 3
column_widths = [0.0] * columns
for position, text in enumerate(texts):
    width = swatch + 1.5 + text.bbox().width() * picture.dbu + 6.0
    column_widths[position % columns] = max(column_widths[position % columns], width)
spare = max(0.0, (die.width() - sum(column_widths)) / columns)

for position, ((shapes, _), text) in enumerate(zip(legend, texts)):
    column = position % columns
    left = die.left + sum(column_widths[:column]) + spare * column
    bottom = die.bottom - 9.0 - (position // columns) * 7.0
    shapes.insert(pya.DBox(left, bottom, left + swatch, bottom + swatch))
    text.move(round((left + swatch + 1.5) / picture.dbu), round(bottom / picture.dbu))
    text_shapes.insert(text)

# Image
# The width is that of the earlier picture, and the height follows the content.
frame = canvas.dbbox().enlarged(2.0, 2.0)
image_width = 900
image_height = round(image_width * frame.height() / frame.width())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, fill, frame_color, pattern, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.save_image_with_options(png, image_width, image_height, 0, 1, 0, frame, False)

# Generator note
# A tEXt chunk after the header names the script and the layout.
with open(png, "rb") as image:
    data = image.read()
note = b"Software\0scripts/layout_picture.py from " + os.path.basename(layout_def).encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note
chunk += struct.pack(">I", zlib.crc32(b"tEXt" + note) & 0xFFFFFFFF)
header_end = 8 + 8 + 13 + 4
with open(png, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])

print(f"layout_picture: {png} from {layout_def}")
for unit, label, _ in units + [("other", "buffers and top level", 0)]:
    print(f"  {label:22s} {len(cells[unit]):6d} cells")
for master, boxes in macros.items():
    print(f"  {master:22s} {len(boxes):6d}")
print(f"  {'edge pins':22s} {len(pins):6d}")
