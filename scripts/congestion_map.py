import re
import struct
import sys
import zlib

report_dir = sys.argv[1]
image_path = sys.argv[2]
scale = 4

die_width = die_height = 0.0
macros = []
for line in open(f"{report_dir}/congestion_macros.txt"):
    fields = line.split()
    if fields[0] == "die":
        die_width, die_height = float(fields[1]), float(fields[2])
    elif fields[0] == "macro":
        macros.append([float(value) for value in fields[1:5]])
if die_width == 0.0:
    sys.exit("no die size in congestion_macros.txt")

# overflow per gcell from the router's congestion report
cells = []
totals = {"Horizontal": 0, "Vertical": 0}
kind = None
overflow = None
for line in open(f"{report_dir}/congestion.rpt"):
    match = re.match(r"violation type: (\w+) congestion", line)
    if match:
        kind = match.group(1)
        continue
    match = re.search(r"congestion:(-?\d+)", line)
    if match:
        overflow = int(match.group(1))
        continue
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if match and kind is not None and overflow is not None:
        cells.append([float(value) for value in match.groups()] + [overflow])
        totals[kind] += overflow
        kind = overflow = None
if kind is not None:
    sys.exit("congestion report ends inside an entry")

width = int(die_width * scale) + 1
height = int(die_height * scale) + 1
heat = [[0] * width for _ in range(height)]
for x0, y0, x1, y1, value in cells:
    for row in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
        line = heat[row]
        for column in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
            line[column] += value
peak = max([max(line) for line in heat] + [1])

# white background, overflow from yellow to red, macros outlined in blue
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        value = heat[row][column]
        if value > 0:
            level = value / peak
            pixels[row][column] = (255, int(230 * (1 - level)), 0)
for x0, y0, x1, y1 in macros:
    for column in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
        for y in (y0, y1):
            pixels[min(height - 1, int(y * scale))][column] = (0, 0, 200)
    for row in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
        for x in (x0, x1):
            pixels[row][min(width - 1, int(x * scale))] = (0, 0, 200)

raw = b"".join(b"\x00" + bytes(value for pixel in pixels[height - 1 - row] for value in pixel) for row in range(height))
def chunk(name, data):
    body = name + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
with open(image_path, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"gcells over capacity {len(cells)}, overflow horizontal {totals['Horizontal']} vertical {totals['Vertical']}, peak {peak} tracks")
