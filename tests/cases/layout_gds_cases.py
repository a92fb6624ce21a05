#!/usr/bin/env python3
# Bad inputs for the GDS layer check, made from the good GDS at run time; the check must fail on every one.
import argparse
import os
import shutil
import subprocess
import sys

import klayout.db as db

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_gds_layers.py")


def run_check(work, name, gds, kit, extra=()):
    report = os.path.join(work, f"{name}.rpt")
    result = subprocess.run([sys.executable, CHECK, "--gds", gds, "--kit", kit, "--report", report, *extra],
                            capture_output=True, text=True, timeout=1800)
    with open(os.path.join(work, f"{name}.log"), "w", encoding="utf-8") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    good = os.path.abspath(args.gds)
    kit = os.path.abspath(args.kit)

    # a box on each layer above M7 and on a layer that no kit file names, in the top cell
    layout = db.Layout()
    layout.read(good)
    top = layout.cell("lpm_slice")
    box = db.DBox(10.0, 10.0, 11.0, 11.0)
    added = {(75, 0): "V7", (80, 0): "M8", (80, 251): "M8", (85, 0): "V8", (90, 0): "M9", (95, 0): "V9", (96, 0): "Pad"}
    for (layer, datatype) in list(added) + [(81, 0)]:
        top.shapes(layout.layer(layer, datatype)).insert(box)
    # and a label on M8 inside a cell below the top
    child = layout.cell(next(iter(top.each_child_cell())))
    child.shapes(layout.layer(80, 2)).insert(db.DText("case", db.DTrans(0.0, 0.0)))
    added[(80, 2)] = "M8"
    above = os.path.join(args.work, "above_m7.gds")
    layout.write(above)

    truncated = os.path.join(args.work, "truncated.gds")
    with open(good, "rb") as source, open(truncated, "wb") as target:
        target.write(source.read(max(1, os.path.getsize(good) // 2)))

    garbled_kit = os.path.join(args.work, "kit_garbled")
    for folder, pattern in (("KLayout", ".lyt"), ("drc", ".lydrc")):
        os.makedirs(os.path.join(garbled_kit, folder), exist_ok=True)
        for name in os.listdir(os.path.join(kit, folder)):
            if name.endswith(pattern):
                shutil.copy(os.path.join(kit, folder, name), os.path.join(garbled_kit, folder, name))
    with open(os.path.join(garbled_kit, "KLayout", "asap7.lyp"), "w", encoding="utf-8") as handle:
        handle.write("<layer-properties><properties><source>80/0@1")
    empty_kit = os.path.join(args.work, "kit_empty")
    os.makedirs(empty_kit, exist_ok=True)

    cases = [
        ("above_m7", above, kit, (), [f"{name} ({layer}/{datatype})" for (layer, datatype), name in added.items()]
         + ["shapes on 81/0"]),
        ("missing_gds", os.path.join(args.work, "none.gds"), kit, (), ["no GDS at"]),
        ("truncated_gds", truncated, kit, (), ["FAIL input"]),
        ("wrong_top", good, kit, ("--top", "no_such_cell"), ["has no cell no_such_cell"]),
        ("garbled_kit", good, garbled_kit, (), ["cannot parse"]),
        ("empty_kit", good, empty_kit, (), ["expected one"]),
    ]
    missed = 0
    for name, gds, kit_dir, extra, expected in cases:
        status, output = run_check(args.work, name, gds, kit_dir, extra)
        absent = [text for text in expected if text not in output]
        if status == 1 and "GDS LAYER CHECK FAIL" in output and "CHECK PASS" not in output and not absent:
            verdict = [line for line in output.splitlines() if line.startswith("FAIL")]
            print(f"caught {name}: {verdict[0] if verdict else ''}")
        else:
            print(f"MISSED {name}: exit {status}, not found: {absent}, see {os.path.join(args.work, name + '.log')}")
            missed += 1
    if missed:
        print(f"GDS LAYER CASES FAIL: {missed} of {len(cases)} missed")
        return 1
    print(f"GDS LAYER CASES PASS: {len(cases)} of {len(cases)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
