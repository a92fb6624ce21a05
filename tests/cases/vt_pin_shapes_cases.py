#!/usr/bin/env python3
"""Bad inputs of scripts/vt_pin_shapes.py: copies of the kit's cell LEFs, each changed in one way, must each make
the comparison exit 1 with --require-equal, and the unchanged LEFs must pass. Exits 1 when any case is missed."""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "vt_pin_shapes.py")


def run(lefs, report):
    result = subprocess.run([sys.executable, SCRIPT, "--lef", *lefs, "--report", report, "--require-equal"],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def changed(text, how):
    """The LEF text with the first pin rectangle of INVx1's LVT master moved, its size changed, or a metal
    obstruction added."""
    start = text.index("MACRO INVx1_ASAP7_75t_L")
    end = text.index("END INVx1_ASAP7_75t_L", start)
    cell = text[start:end]
    if how == "pin_moved":
        match = re.search(r"RECT ([0-9.]+) ([0-9.]+)", cell[cell.index("PIN A"):])
        offset = cell.index("PIN A") + match.start()
        x = float(match.group(1)) + 0.054
        cell = cell[:offset] + f"RECT {x:.3f} {match.group(2)}" + cell[offset + len(match.group(0)):]
    elif how == "size_changed":
        cell = re.sub(r"SIZE ([0-9.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.054:.3f} BY", cell, count=1)
    elif how == "obstruction_added":
        cell = re.sub(r"(\n\s*OBS\s*\n)", r"\1    LAYER M2 ;\n      RECT 0 0 0.1 0.1 ;\n", cell, count=1)
    return text[:start] + cell + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=3, required=True, metavar=("SLVT", "LVT", "RVT"))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    missed = 0
    status, output = run(args.lef, os.path.join(args.work, "unchanged.tsv"))
    print(f"unchanged LEFs: exit {status} ({output.splitlines()[-1] if output else 'no output'})")
    if status != 0:
        missed += 1
    text = open(args.lef[1]).read()
    for how in ("pin_moved", "size_changed", "obstruction_added"):
        bad = os.path.join(args.work, f"{how}.lef")
        new_text = changed(text, how)
        if new_text == text:
            print(f"{how}: the change could not be made")
            missed += 1
            continue
        with open(bad, "w") as out:
            out.write(new_text)
        status, output = run([args.lef[0], bad, args.lef[2]], os.path.join(args.work, f"{how}.tsv"))
        found = status == 1 and "differ" in output
        print(f"{how}: exit {status}, {'found' if found else 'MISSED'}")
        if not found:
            missed += 1
    print(f"VT PIN SHAPES CASES: {'PASS' if missed == 0 else 'FAIL'} ({missed} missed)")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
