#!/usr/bin/env python3
"""Swaps the power of two leaf banks in an instance power table: the three
macros of each bank and its clock gate, so that another bank is the busy one."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("out")
parser.add_argument("--banks", nargs=2, type=int, required=True)
args = parser.parse_args()

pattern = re.compile(r"u_lookup\.(u_leaf_ram_b(\d)_(keya|keyb|span)\.u_macro|u_cg_leaf_b(\d)\.u_icg)$")
lines = open(args.table).read().splitlines()
rows = [line.split("\t") for line in lines[1:]]
power = {}
for row in rows:
    match = pattern.match(row[0].replace("\\", ""))
    if match:
        power[row[0].replace("\\", "")] = row[-1]
first, second = (f"b{bank}" for bank in args.banks)
swapped = 0
with open(args.out, "w") as out:
    out.write(lines[0] + "\n")
    for row in rows:
        name = row[0].replace("\\", "")
        if name in power and (f"_{first}_" in name or f"_{first}." in name or f"_{second}_" in name or f"_{second}." in name):
            other = name.replace(f"_{first}", "_@").replace(f"_{second}", f"_{first}").replace("_@", f"_{second}")
            if other not in power:
                raise SystemExit(f"error: no counterpart for {name}")
            row[-1] = power[other]
            swapped += 1
        out.write("\t".join(row) + "\n")
if swapped != 8:
    raise SystemExit(f"error: {swapped} instances swapped, 8 expected")
print(f"{swapped} instances swapped between banks {args.banks[0]} and {args.banks[1]}")
