import collections
import re
import sys

probe_dir = sys.argv[1]
group_gap = 8000

# the probe writes the segments after the route, so an empty file means that the route did not end
with open(f"{probe_dir}/segments.txt") as segments:
    if not segments.readline():
        sys.exit("segments.txt is empty: the global route did not end")

# over-full edges from the router's congestion report, by the gcell west or south of the edge
edges = []
gcell = None
kind = overflow = None
for line in open(f"{probe_dir}/congestion.rpt"):
    match = re.match(r"violation type: (\w+) congestion", line)
    if match:
        kind = match.group(1)
        continue
    match = re.search(r"capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)", line)
    if match:
        overflow = int(match.group(3))
        continue
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if match:
        if kind is None or overflow is None:
            sys.exit(f"congestion report entry without type or overflow: {line.strip()}")
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in match.groups())
        gcell = gcell or x1 - x0
        if x1 - x0 != gcell or y1 - y0 != gcell:
            sys.exit(f"gcell of {x1 - x0} x {y1 - y0} nm in the report, {gcell} nm before")
        edges.append((kind, x0 // gcell, y0 // gcell, overflow))
        kind = overflow = None
if kind is not None or overflow is not None:
    sys.exit("congestion report ends inside an entry")
if not edges:
    print("gcells over 0, tracks over 0")
    sys.exit(0)

# the edge a tap column takes capacity from is the gcell boundary nearest to it
columns = [int(line.split()[1]) for line in open(f"{probe_dir}/tap_columns.txt")]
column_edges = {round(x / gcell) - 1 for x in columns}
total = sum(edge[3] for edge in edges)
on_columns = sum(edge[3] for edge in edges if edge[0] == "Horizontal" and edge[1] in column_edges)
print(f"gcells over {len(edges)}, tracks over {total}, on tap-column edges {on_columns}")

# wires across each horizontal edge, by layer
crossing = collections.defaultdict(set)
net = None
for line in open(f"{probe_dir}/segments.txt"):
    fields = line.split()
    if len(fields) == 1 and fields[0] not in ("(", ")"):
        net = fields[0]
    elif len(fields) == 6:
        x0, y0, layer0, x1, y1, layer1 = fields
        if layer0 != layer1 or y0 != y1 or x0 == x1:
            continue
        low, high = sorted((int(x0) // gcell, int(x1) // gcell))
        for column in range(low, high):
            crossing[(column, int(y0) // gcell)].add((net, layer0))
    elif fields and fields[0] not in ("(", ")"):
        sys.exit(f"unparsed line in segments.txt: {line.strip()}")

# registers, clock gates, macros and ports end a cone; every other cell is passed through
masters = {}
for line in open(f"{probe_dir}/instances.txt"):
    name, master, _, _ = line.split()
    masters[name] = master
endpoint_master = re.compile(r"^(DFF|SDF|ASYNC|ICG|DHL|DLL|fake)")
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
inputs = collections.defaultdict(list)
outputs = collections.defaultdict(list)
for line in open(f"{probe_dir}/terms.txt"):
    fields = line.split()
    for term in fields[1:]:
        instance, direction = term.rsplit(":", 1)
        if direction == "out":
            drivers[fields[0]].append(instance)
            outputs[instance].append(fields[0])
        else:
            loads[fields[0]].append(instance)
            inputs[instance].append(fields[0])

def label(instance):
    if instance.startswith("port/"):
        return "port " + re.sub(r"\[.*", "", instance[5:])
    name = re.sub(r"\\", "", instance)
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    if ".u_leaf_ram" in name:
        return "leaf macros"
    if ".u_level1_ram" in name:
        return "level-1 macros"
    return ".".join(name.split(".")[:3])

def ends(net, terms, through, limit=400):
    found = collections.Counter()
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance in terms[current]:
            if instance.startswith("port/") or endpoint_master.match(masters.get(instance, "")):
                found[label(instance)] += 1
            else:
                stack.extend(through[instance])
    return found.most_common(1)[0][0] if found else "none"

# groups of over-full columns, with the nets that cross their edges
horizontal = sorted(edge for edge in edges if edge[0] == "Horizontal")
groups = []
for edge in horizontal:
    if groups and (edge[1] - groups[-1][-1][1]) * gcell <= group_gap:
        groups[-1].append(edge)
    else:
        groups.append([edge])
for group in sorted(groups, key=lambda group: -sum(edge[3] for edge in group)):
    tracks = sum(edge[3] for edge in group)
    if tracks < 10:
        continue
    nets = collections.Counter()
    layers = collections.Counter()
    for _, column, row, _ in group:
        for net, layer in crossing[(column, row)]:
            nets[net] += 1
            layers[layer] += 1
    xs = [edge[1] * gcell / 1000 for edge in group]
    ys = [edge[2] * gcell / 1000 for edge in group]
    print(f"\ncolumns x = {min(xs):.1f} to {max(xs) + gcell / 1000:.1f} um, y = {min(ys):.1f} to {max(ys) + gcell / 1000:.1f} um: "
          f"{len(group)} gcells, {tracks} tracks over, {len(nets)} nets, wires by layer "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    pairs = collections.Counter()
    for net in nets:
        pairs[(ends(net, drivers, inputs), ends(net, loads, outputs))] += 1
    for (source, sink), count in pairs.most_common(12):
        print(f"  {count:5d}  {source} -> {sink}")
