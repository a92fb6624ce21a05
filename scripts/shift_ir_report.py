#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True)
parser.add_argument("--estimate", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--limit", type=float, default=3.0)
args = parser.parse_args()


def fail(message):
    print(f"error: {message}")
    print("SHIFT IR FAIL")
    sys.exit(1)


# power table
try:
    with open(args.power) as table:
        rows = list(csv.reader(table, delimiter="\t"))
except OSError as error:
    fail(f"power table: {error}")
if not rows or rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{args.power} has no power table heading")
if len(rows) < 2:
    fail(f"{args.power} lists no instance")
sums = [0.0] * 4
for number, row in enumerate(rows[1:], 2):
    try:
        values = [float(value) for value in row[2:6]]
    except (ValueError, IndexError):
        fail(f"{args.power} line {number} is not a power row")
    sums = [total + value for total, value in zip(sums, values)]

# estimate report
try:
    report = open(args.estimate).read()
except OSError as error:
    fail(f"estimate report: {error}")
match = re.search(r"cells ([0-9.]+) mW, macros ([0-9.]+) mW.*, (\d+) cells without a power", report)
if not match:
    fail(f"{args.estimate} has no power line")
cells, macros, unmatched = float(match[1]), float(match[2]), int(match[3])
if unmatched:
    fail(f"{unmatched} cells of the layout have no row in the power table")
if cells <= 0.0:
    fail("the cells draw no power")

# worst drop of each rail, over a node for every instance of the table
# The grid's files escape brackets in names, and the table does not.
print(f"power table: {len(rows) - 1} instances, internal {sums[0] * 1e3:.2f} mW, switching {sums[1] * 1e3:.2f} mW, "
      f"leakage {sums[2] * 1e3:.2f} mW, total {sums[3] * 1e3:.2f} mW")
print(f"estimate: cells {cells:.2f} mW, macros {macros:.2f} mW with the stated power, total {cells + macros:.2f} mW")
instances = {row[0] for row in rows[1:]}
status = 0
for net in ("VDD", "VSS"):
    path = f"{args.folder}/{net}.voltage.csv"
    worst = None
    nodes = 0
    named = set()
    try:
        with open(path) as table:
            lines = csv.reader(table)
            next(lines)
            for number, row in enumerate(lines, 2):
                volts = float(row[5])
                if not math.isfinite(volts):
                    fail(f"{path} line {number}: voltage {row[5]} is not a number")
                drop = args.volts - volts if net == "VDD" else volts
                nodes += 1
                named.add(row[0].replace("\\", ""))
                if worst is None or drop > worst[0]:
                    worst = (drop, row[0], float(row[3]), float(row[4]))
    except (OSError, StopIteration, ValueError, IndexError) as error:
        fail(f"{path}: {error}")
    if worst is None:
        fail(f"{path} has no node")
    absent = instances - named
    if absent:
        fail(f"{path} lacks {len(absent)} instances of the power table, among them {sorted(absent)[0]}")
    share = 100 * worst[0] / args.volts
    verdict = "within" if share <= args.limit else "over"
    print(f"{net}: worst {worst[0] * 1e3:.1f} mV ({share:.2f}%) at {worst[2]:.2f} {worst[3]:.2f} on {worst[1]}, "
          f"{nodes} nodes, {verdict} the {args.limit:g}% limit")
    if share > args.limit:
        status = 1
print("SHIFT IR ESTIMATE " + ("WITHIN LIMIT" if status == 0 else "OVER LIMIT"))
sys.exit(status)
