import glob
import os
import re

import pya

# MASTER SIZES FROM THE LEFS
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
lefs += extra_lefs.split()
sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# PLACED INSTANCES FROM THE DEF
text = open(layout).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)")

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(("cell", "macro", "die"), 1)}
canvas.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for name, master, x, y, orient in placement.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / units
    bottom = float(y) / units
    kind = "macro" if width * height > 100.0 else "cell"
    canvas.shapes(layers[kind]).insert(pya.DBox(left, bottom, left + width, bottom + height))

# RENDERING
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, colour, pattern, width in ((1, 0x3b6fd4, 0, 0), (2, 0xb03a2e, 5, 2), (3, 0x222222, 1, 2)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 660)
