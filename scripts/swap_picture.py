"""Picture of a threshold-swap ECO: die, macro outlines, the swapped cells by kind of swap, and the SLVT cells
that stayed. Usage: swap_picture.py LAYOUT.def OUT.png SWAPS.tsv LEF... (SWAPS.tsv from power_eco/swap.tcl)."""

import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

deffile, png, swaps_file = sys.argv[1:4]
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

kinds = {}
with open(swaps_file) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        before = row["original"].rsplit("_", 1)[1]
        after = row["final"].rsplit("_", 1)[1]
        kinds[row["instance"]] = f"{before}-{after}"
if not kinds:
    sys.exit(f"no swap in {swaps_file}")

# layer numbers: 1 die, 2 macros, 3 SLVT kept, 4 SLVT to LVT, 5 SLVT to RVT, 6 LVT to RVT
layer_of = {"SL-L": 4, "SL-R": 5, "L-R": 6}
text = open(deffile).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("swaps")
layers = {number: layout.layer(number, 0) for number in range(1, 7)}
top.shapes(layers[1]).insert(db.DBox(*(int(value) / units for value in die.groups())))

counts = {number: 0 for number in range(2, 7)}
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
    name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    name = name.replace("\\", "")
    x0, y0 = x / units, y / units
    if master in sizes:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        top.shapes(layers[2]).insert(db.DBox(x0, y0, x0 + w, y0 + h))
        counts[2] += 1
        continue
    number = layer_of.get(kinds.get(name))
    if number is None and master.endswith("_ASAP7_75t_SL") and not re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        number = 3
    if number is not None:
        # drawn at 1 um so that a cell shows at the picture's scale
        top.shapes(layers[number]).insert(db.DBox(x0 - 0.25, y0 - 0.25, x0 + 0.75, y0 + 0.75))
        counts[number] += 1
if counts[2] == 0 or sum(counts[n] for n in (4, 5, 6)) == 0:
    sys.exit(f"found {counts[2]} macros and no swapped cell in the DEF")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
# the kept SLVT cells first, under the swapped ones
styles = ((1, 0xffffff, False), (2, 0x8080ff, False), (3, 0xff3030, True), (6, 0x3080ff, True), (4, 0xffa020, True),
          (5, 0x30d030, True))
for number, color, fill in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 0 if fill else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"wrote {png}: {counts[2]} macros; SLVT kept {counts[3]} (red), SLVT to LVT {counts[4]} (orange), "
      f"SLVT to RVT {counts[5]} (green), LVT to RVT {counts[6]} (blue)")
