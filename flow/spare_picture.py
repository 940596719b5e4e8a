# ==============================================================================
# spare_picture.py : picture of the spare groups on the placed layout
# ==============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])
def_file = arguments["def"]
lef_files = arguments["lef"].split()
output = arguments["out"]
width = int(arguments.get("width", "1200"))

# Cell sizes
sizes = {}
for lef_file in lef_files:
    macro = None
    for line in open(lef_file):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro is not None:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# Die, blockages and placed cells of the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
blockages = [[float(value) / units for value in match]
             for match in re.findall(r"PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
if not placed:
    sys.exit("spare_picture: no placed component in " + def_file)

view = lay.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("montijo_psp")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "blockage", "macro", "cell", "spare"], 1)}


def box(x_low, y_low, x_high, y_high):
    return db.DBox(x_low, y_low, x_high, y_high)


top.shapes(layers["die"]).insert(box(*die))
for blockage in blockages:
    top.shapes(layers["blockage"]).insert(box(*blockage))

spares = 0
for name, master, x, y, orient in placed:
    if master not in sizes:
        sys.exit(f"spare_picture: no size for {master}")
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    x_low, y_low = float(x) / units, float(y) / units
    if "__fill" in master or "__tapvpwrvgnd" in master:
        continue
    if master.startswith("sky130_sram"):
        kind = "macro"
    elif name.startswith("spare_"):
        kind = "spare"
        spares += 1
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box(x_low, y_low, x_low + size_x, y_low + size_y))
if spares == 0:
    sys.exit("spare_picture: no spare cell in " + def_file)

# Spare cells are small at this scale, so each is drawn with a frame
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.cellview(index).cell = top
styles = {"die": ("#000000", 1, 1), "blockage": ("#4080ff", 2, 1), "macro": ("#c0c0c0", 0, 1),
          "cell": ("#a0d0a0", 0, 0), "spare": ("#e00000", 0, 9)}
for name, (colour, pattern, frame) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(box(*die).enlarged(5, 5))
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(output, width, height)
print(f"spare_picture: {output}, {spares} spare cells of {len(placed)} components")
