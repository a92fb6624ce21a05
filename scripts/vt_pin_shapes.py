#!/usr/bin/env python3
"""Compare the LEF abstracts of the kit's three threshold-voltage libraries cell by cell: size, pins, each
pin's shapes and the obstructions on metal and cut layers (the implant layers that set the threshold differ). A threshold swap keeps a cell's place, so its nets need no new route only
where the two masters' pin shapes are equal; this lists the cells for which that holds and those for which
it does not. Exits 1 when a LEF cannot be read or holds no cell, and with --require-equal when any pair differs."""
import argparse
import re
import sys

SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_lef(path):
    """Cell name -> (size, {pin: sorted shapes}, sorted obstruction shapes)."""
    cells = {}
    name = None
    pin = None
    layer = None
    in_obs = False
    size = None
    pins = {}
    obs = []
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ;").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                name, pin, in_obs, size, pins, obs = words[1], None, False, None, {}, []
            elif name is None:
                continue
            elif key == "SIZE":
                size = (words[1], words[3])
            elif key == "PIN":
                pin = words[1]
                pins[pin] = []
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                shape = (layer, key, tuple(w for w in words[1:] if w != ";"))
                if in_obs:
                    obs.append(shape)
                elif pin is not None:
                    pins[pin].append(shape)
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    cells[name] = (size, {p: sorted(s) for p, s in pins.items()}, sorted(obs))
                    name = None
            elif key == "END" and in_obs:
                in_obs = False
    return cells


def routing(shapes):
    """Obstructions on metal and cut layers; the threshold implant layers (SLVTN, LVTP, ...) differ by design."""
    return [shape for shape in shapes if re.match(r"^[MV][0-9]+$", shape[0] or "")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=3, required=True, metavar=("SLVT", "LVT", "RVT"),
                        help="the cell LEFs of the three libraries")
    parser.add_argument("--report", required=True)
    parser.add_argument("--require-equal", action="store_true",
                        help="exit 1 when any master differs from its twin in another library")
    args = parser.parse_args()
    libraries = {}
    for path in args.lef:
        cells = read_lef(path)
        if not cells:
            print(f"error: no cell read from {path}")
            return 1
        for cell, view in cells.items():
            match = re.match(r"(.*)_ASAP7_75t_(SL|L|R)$", cell)
            if not match:
                continue
            libraries.setdefault(match.group(1), {})[SUFFIX[match.group(2)]] = view
    pairs = [("SLVT", "LVT"), ("LVT", "RVT"), ("SLVT", "RVT")]
    lines = ["base\tpair\tsize\tpins\trouting_obstructions"]
    counts = {pair: [0, 0] for pair in pairs}
    for base in sorted(libraries):
        views = libraries[base]
        for low, high in pairs:
            if low not in views or high not in views:
                continue
            a, b = views[low], views[high]
            same = [a[0] == b[0], a[1] == b[1], routing(a[2]) == routing(b[2])]
            counts[(low, high)][0 if all(same) else 1] += 1
            lines.append("\t".join([base, f"{low}-{high}"] + ["equal" if s else "DIFFERENT" for s in same]))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for (low, high), (equal, different) in counts.items():
        print(f"{low} to {high}: {equal} masters with equal size, pin shapes and metal and cut obstructions, {different} different")
    if sum(sum(c) for c in counts.values()) == 0:
        print("error: no master is in two libraries")
        return 1
    different = sum(c[1] for c in counts.values())
    if args.require_equal and different:
        print(f"error: {different} master pairs differ (see {args.report}); a swap between them needs a new route")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
