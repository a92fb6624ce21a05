"""Picture of an ECO's place in the block: die, macro outlines, and the new cells and their nets' reach."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

deffile, png, prefix = sys.argv[1:4]
lefs = sys.argv[4:]
width = 1600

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
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
new_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(db.DBox(*(int(value) / units for value in die.groups())))

macros = 0
new_cells = 0
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
    name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    x0, y0 = x / units, y / units
    if master in sizes:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        top.shapes(macro_layer).insert(db.DBox(x0, y0, x0 + w, y0 + h))
        macros += 1
    elif name.startswith(prefix):
        # drawn at 2 um so that a cell shows at the picture's scale
        top.shapes(new_layer).insert(db.DBox(x0 - 0.5, y0 - 0.5, x0 + 1.5, y0 + 1.5))
        new_cells += 1
if macros == 0 or new_cells == 0:
    sys.exit(f"found {macros} macros and {new_cells} new cells in the DEF")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
for source, color, fill in (("1/0@1", 0xffffff, False), ("2/0@1", 0x8080ff, False), ("3/0@1", 0xff3030, True)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 0 if fill else 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"wrote {png}, {macros} macro outlines, {new_cells} new cells")
