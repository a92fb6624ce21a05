import csv
import sys

# worst drop of a voltage table, by tile and by macro
path, net, volts = sys.argv[1], sys.argv[2], float(sys.argv[3])
tile_x, tile_y = 16.0, 12.0
tiles = {}
macros = {}
worst = (0.0, None)
with open(path) as table:
    rows = csv.reader(table)
    next(rows)
    for row in rows:
        x, y, v = float(row[3]), float(row[4]), float(row[5])
        drop = volts - v if net == "VDD" else v
        key = (int(x // tile_x), int(y // tile_y))
        tiles[key] = max(tiles.get(key, 0.0), drop)
        if row[0].endswith("u_macro"):
            macros[row[0]] = drop
        if drop > worst[0]:
            worst = (drop, row)
print(f"{net} worst {worst[0] * 1e3:.1f} mV ({100 * worst[0] / 0.7:.2f}%) at {worst[1][0]} {worst[1][3]} {worst[1][4]}")
for name, drop in sorted(macros.items(), key=lambda item: -item[1]):
    print(f"  {name:45s} {drop * 1e3:6.1f} mV")
columns = max(key[0] for key in tiles) + 1
for j in range(max(key[1] for key in tiles), -1, -1):
    print("".join("%3d" % round(tiles.get((i, j), 0.0) * 1e3) for i in range(columns)))
