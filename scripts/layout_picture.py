import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, deffile, png = sys.argv[1:5]
lefs = sys.argv[5:]
width = 1600
colors = {"M2": 0x3060ff, "M3": 0x30c060, "M4": 0xff4040, "M5": 0xffc020, "M6": 0xc040ff, "M7": 0x40e0e0}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# macro outlines from the DEF, since the macros have no layout
sizes = {}
for lef in lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))
text = open(deffile).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
outline_layer = layout.layer(1000, 0)
macros = 0
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
    master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = x / units, y / units
    top.shapes(outline_layer).insert(db.DBox(x0, y0, x0 + w, y0 + h))
    macros += 1
if macros == 0:
    sys.exit("no macro found in the DEF")

view.load_layer_props(lyp)
view.max_hier()

# drawn routing layers only, one colour each: the cells' own layers and the fill hide the wires
for layer in view.each_layer():
    words = layer.name.split()
    shown = len(words) >= 5 and words[3] in colors and words[4] == "drawing"
    layer.visible = shown
    if shown:
        layer.fill_color = colors[words[3]]
        layer.frame_color = colors[words[3]]
        layer.dither_pattern = 0
node = lay.LayerPropertiesNode()
node.source = "1000/0@1"
node.frame_color = 0xffffff
node.fill_color = 0xffffff
node.dither_pattern = 1
node.width = 3
view.insert_layer(view.end_layers(), node)

box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height} pixels, {macros} macro outlines")
