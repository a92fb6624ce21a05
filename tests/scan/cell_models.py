#!/usr/bin/env python3
import re
import sys

BLOCK = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.S | re.M)


# The platform has models for RVT cells only, and its files repeat the same
# primitives. Every primitive is kept once, and the LVT and SLVT cells are
# the RVT modules under their own names.
def main():
    out_path, sources = sys.argv[1], sys.argv[2:]
    seen = set()
    kept = []
    modules = []
    for path in sources:
        text = open(path).read()
        position = 0
        for match in BLOCK.finditer(text):
            kept.append(text[position:match.start()])
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                if name not in seen:
                    seen.add(name)
                    kept.append(match.group(0))
            else:
                kept.append(match.group(0))
                if name.endswith("_ASAP7_75t_R"):
                    modules.append(match.group(0))
            position = match.end()
        kept.append(text[position:])
    if not modules:
        sys.exit("error: no RVT cell module in " + " ".join(sources))

    with open(out_path, "w") as out:
        out.write("".join(kept))
        for flavor in ("L", "SL"):
            out.write("\n`timescale 1ns/10ps\n`celldefine\n")
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, module, count=1))
                out.write("\n")
            out.write("`endcelldefine\n")
    print(f"cell models: {len(modules)} RVT cells, {len(seen)} primitives, written for R, L and SL")


if __name__ == "__main__":
    main()
