import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--sram-lefs", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

# DESIGN DATA
source = db.Layout()
source.read(arguments.gds)
top = source.top_cell()
die = top.dbbox()

sram_sizes = {}
for path in arguments.sram_lefs:
    text = open(path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width, height = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", text).groups()
    sram_sizes[name] = db.DBox(0, 0, float(width), float(height))

# Partition names and the pin sides come from the DEF, which the GDS lacks.
def_text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("\nEND COMPONENTS")]
placements = re.findall(r"- (u_\w+) (hfu_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", components)
if len(placements) != 5:
    raise SystemExit(f"expected 5 partition instances in the DEF, found {len(placements)}")
pins = def_text[def_text.index("\nPINS"):def_text.index("\nEND PINS")]
pin_places = []
for entry in pins.split("\n    - ")[1:]:
    if "USE SIGNAL" in entry:
        pin_places += re.findall(r"^(\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry, re.S)
if len(pin_places) < 800:
    raise SystemExit(f"only {len(pin_places)} signal pins found in the DEF")

partitions = {}
iterator = top.begin_instances_rec()
while not iterator.at_end():
    cell = source.cell(iterator.inst_cell().cell_index())
    box = None
    if cell.name in sram_sizes:
        box = (iterator.dtrans() * iterator.inst_dtrans()) * sram_sizes[cell.name]
    elif cell.name.startswith("hfu_"):
        box = (iterator.dtrans() * iterator.inst_dtrans()) * cell.dbbox()
    if box is not None:
        partitions.setdefault(cell.name, []).append(box)
    iterator.next()
if len(partitions.get("hfu_bank", [])) != 4 or len(partitions.get("hfu_fold", [])) != 1:
    raise SystemExit("the GDS does not hold four hfu_bank and one hfu_fold instances")
srams = [box for name, boxes in partitions.items() if name in sram_sizes for box in boxes]
if len(srams) != 24:
    raise SystemExit(f"expected 24 SRAMs in the GDS, found {len(srams)}")

# PICTURE LAYERS
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("roslyn_hfu")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = (len(layers) + 1, picture.layer(len(layers) + 1, 0))
    return layers[name][1]


def add(name, region):
    canvas.shapes(layer(name)).insert(region)


def micron_box(box):
    return db.Box(round(box.left * 1000), round(box.bottom * 1000), round(box.right * 1000), round(box.top * 1000))


def copy(layer_number, datatype):
    index = source.find_layer(layer_number, datatype)
    if index is None:
        raise SystemExit(f"layer {layer_number}/{datatype} is missing from the GDS")
    region = db.Region(top.begin_shapes_rec(index))
    return region.transformed(db.ICplxTrans(source.dbu / picture.dbu))


def label(text, x, y, height, name):
    shape = db.Text(text, db.Trans(round(x * 1000), round(y * 1000)))
    shape.size = round(height * 1000)
    shape.font = 2
    shape.halign = db.Text.HAlignCenter
    shape.valign = db.Text.VAlignCenter
    canvas.shapes(layer(name)).insert(shape)


add("die", db.Region(micron_box(die)))
core = db.Region(micron_box(die.enlarged(-1.08, -1.08)))
blocks = db.Region()
for name in ("hfu_bank", "hfu_fold"):
    for box in partitions[name]:
        blocks.insert(micron_box(box))
add("channel", core - blocks)
add("partition", blocks)
add("sram", db.Region([micron_box(box) for box in srams]))

# Only the top's own wires and straps are drawn, and the M7 signal wires
# only as a hatch: the partitions' routing would cover everything at this
# scale.
metal7 = copy(70, 0)
add("signal", metal7 - metal7.sized(-150).sized(150))
add("strap", copy(90, 0))

# PINS
# A port is drawn as a short bar across its edge, so that each interface
# shows as a band.
for name, x, y in pin_places:
    x, y = float(x) / units, float(y) / units
    if y > die.top - 2:
        bar = db.DBox(x - 0.15, die.top - 3.0, x + 0.15, die.top)
    elif y < die.bottom + 2:
        bar = db.DBox(x - 0.15, die.bottom, x + 0.15, die.bottom + 3.0)
    elif x < die.left + 2:
        bar = db.DBox(die.left, y - 0.15, die.left + 3.0, y + 0.15)
    else:
        bar = db.DBox(die.right - 3.0, y - 0.15, die.right, y + 0.15)
    add("pin", db.Region(micron_box(bar)))

# NAMES
orientations = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
for instance, cell, x, y, orientation in placements:
    boxes = partitions[cell]
    anchor = db.DPoint(float(x) / units, float(y) / units)
    box = min(boxes, key=lambda candidate: candidate.p1.distance(anchor))
    inside = [sram for sram in srams if box.contains(sram.center())]
    # Names go into the half of the partition that its SRAMs leave free.
    upper = sum(sram.center().y for sram in inside) / len(inside) > box.center().y
    y = box.bottom + box.height() / 3 if upper else box.top - box.height() / 3
    label(instance, box.center().x, y + 3.0, 7.0, "name")
    label(f"{cell}, {orientations[orientation]}", box.center().x, y - 5.0, 4.5, "text")
label("spread", die.left - 6, die.center().y, 4.5, "note")
label("drain", die.right + 6, die.center().y, 4.5, "note")
label("network", die.center().x, die.top + 4.5, 4.5, "note")
label("APB, clocks, resets, scan", die.center().x, die.bottom - 4.5, 4.5, "note")
label("partitions (SRAMs dark), channels grey, top M7 signal wires hatched, M9 power straps, ports red",
      die.center().x, die.bottom - 12.5, 4.0, "note")

# STYLE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.clear_layers()
styles = [
    ("channel", 0xd8d8d8, 0xd8d8d8, 0, 1),
    ("partition", 0xe4eefa, 0x1f3f6f, 0, 2),
    ("strap", 0xb8c8b0, 0xb8c8b0, 1, 1),
    ("signal", 0xc07020, 0xc07020, 5, 0),
    ("sram", 0x4a3a7a, 0x2a1a5a, 0, 1),
    ("pin", 0xb01818, 0xb01818, 0, 0),
    ("die", 0xffffff, 0x000000, 1, 1),
    ("name", 0x101010, 0x101010, 0, 2),
    ("text", 0x101010, 0x101010, 0, 1),
    ("note", 0x404040, 0x404040, 0, 1),
]
for name, fill, frame, dither, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[name][0]}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = die.enlarged(22, 22).moved(0, -4)
height = round(arguments.width * frame.height() / frame.width())
view.save_image_with_options(arguments.output, arguments.width, height, 0, 0, 0, frame, False)
print(f"{arguments.output}: {arguments.width} x {height}")
