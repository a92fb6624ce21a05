import argparse
import csv

# worst drop of a voltage table, by tile and by macro

def read_drops(path, net, volts):
    drops = []
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"error: {path} has an unknown header {header}")
        for row in rows:
            value = float(row[5])
            drop = volts - value if net == "VDD" else value
            drops.append((row[0], float(row[3]), float(row[4]), drop))
    if not drops:
        raise SystemExit(f"error: {path} holds no node")
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("net", choices=["VDD", "VSS"])
parser.add_argument("volts", type=float)
parser.add_argument("--against", help="a second voltage table of the same layout, such as sign-off's")
parser.add_argument("--limit", type=float, help="the most drop allowed, in percent of the supply: the last line "
                    "gives the verdict and the exit status is 1 above it")
arguments = parser.parse_args()

drops = read_drops(arguments.table, arguments.net, arguments.volts)
worst = max(drops, key=lambda item: item[3])
percent = 100 * worst[3] / arguments.volts
print(f"{arguments.net} worst {worst[3] * 1e3:.1f} mV ({percent:.2f}%) at {worst[0]} {worst[1]:.3f} {worst[2]:.3f}")

if arguments.against:
    other = read_drops(arguments.against, arguments.net, arguments.volts)
    other_worst = max(other, key=lambda item: item[3])
    by_node = {(name, x, y): drop for name, x, y, drop in other}
    differences = [drop - by_node[(name, x, y)] for name, x, y, drop in drops if (name, x, y) in by_node]
    if len(differences) < 0.99 * len(drops):
        raise SystemExit(f"error: only {len(differences)} of {len(drops)} nodes are in {arguments.against}")
    print(f"  against {arguments.against}: worst {other_worst[3] * 1e3:.1f} mV at {other_worst[0]}, "
          f"node differences {min(differences) * 1e3:+.1f} to {max(differences) * 1e3:+.1f} mV")

print("  macros")
macros = sorted((item for item in drops if item[0].endswith("u_macro")), key=lambda item: -item[3])
for name, x, y, drop in macros:
    print(f"  {name:45s} {drop * 1e3:6.1f} mV")

tile_x, tile_y = 16.0, 12.0
tiles = {}
for name, x, y, drop in drops:
    key = (int(x // tile_x), int(y // tile_y))
    tiles[key] = max(tiles.get(key, 0.0), drop)
print(f"  worst drop in mV by {tile_x:.0f} x {tile_y:.0f} um tile, top row first")
columns = max(key[0] for key in tiles) + 1
for row in range(max(key[1] for key in tiles), -1, -1):
    print("  " + "".join("%3d" % round(tiles.get((column, row), 0.0) * 1e3) for column in range(columns)))

if arguments.limit is not None:
    if percent > arguments.limit:
        print(f"IR LIMIT FAIL {arguments.net} {percent:.4f}% over {arguments.limit:g}% at {worst[0]}")
        raise SystemExit(1)
    print(f"IR LIMIT PASS {arguments.net} {percent:.4f}% within {arguments.limit:g}%")
