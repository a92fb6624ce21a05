#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_handoff.py")
VIEWS = ("lpm_slice.lef", "lpm_slice_ss.lib", "lpm_slice_ff.lib", "lpm_slice_ss.rpt", "lpm_slice_ff.rpt",
         "lpm_slice.v", "lpm_slice_physical.v", "lpm_slice.spef", "lpm_slice_func.sdc", "lpm_slice_shift.sdc")


def edit(path, change):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        raise RuntimeError(f"the edit left {path} as it was")
    os.remove(path)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(changed)


def drop_group(text, start, kind):
    at = text.index(start)
    group = text.index(f"timing_type : {kind};", at)
    open_at = text.rindex("timing()", at, group)
    depth = 0
    for position in range(text.index("{", open_at), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:open_at] + text[position + 1:]
    raise RuntimeError(f"no end of the {kind} group after {start}")


def in_obstructions(text, old, new):
    at = text.index("\n  OBS\n")
    return text[:at] + text[at:].replace(old, new, 1)


def obstruct_reserved(text):
    return in_obstructions(text, "\n    LAYER M7 ;\n", "\n    LAYER M7 ;\n     RECT  24.944 0.000 25.008 198.990 ;\n")


def strap_on_reserved(text):
    return text.replace("      LAYER M7 ;\n", "      LAYER M7 ;\n        RECT  24.960 0.000 24.992 198.990 ;\n", 1)


def shape_above(text):
    return in_obstructions(text, "\n    LAYER M7 ;\n", "\n    LAYER Pad ;\n     RECT  10.000 10.000 12.000 12.000 ;\n    LAYER M7 ;\n")


def drop_pin(text):
    return re.sub(r"  PIN res_hit\n.*?  END res_hit\n", "", text, count=1, flags=re.S)


def cut_half(path):
    size = os.path.getsize(path)
    with open(path, "rb") as handle:
        head = handle.read(size // 2)
    os.remove(path)
    with open(path, "wb") as handle:
        handle.write(head)


# name, file, change, what the check must say (a pattern)
CASES = (
    ("missing_lef", "lpm_slice.lef", os.remove, "lpm_slice.lef is missing"),
    ("reserved_track_obstructed", "lpm_slice.lef", lambda path: edit(path, obstruct_reserved), "reserved M7 tracks are obstructed"),
    ("strap_on_reserved_track", "lpm_slice.lef", lambda path: edit(path, strap_on_reserved), "pin shapes lie on reserved tracks"),
    ("shape_above_m7", "lpm_slice.lef", lambda path: edit(path, shape_above), "only M1 to M7 are allowed"),
    ("lef_pin_missing", "lpm_slice.lef", lambda path: edit(path, drop_pin), "LEF pins differ from the DEF ports"),
    ("lef_cut_short", "lpm_slice.lef", cut_half, "LEF is cut short|malformed RECT|unreadable RECT"),
    ("setup_check_missing", "lpm_slice_ss.lib",
     lambda path: edit(path, lambda text: drop_group(text, 'pin("lkp_key[3]")', "setup_rising")),
     r"lkp_key\[3\] lacks its setup or hold check"),
    ("output_arc_missing", "lpm_slice_ff.lib",
     lambda path: edit(path, lambda text: drop_group(drop_group(text, 'pin("res_hit")', "rising_edge"), 'pin("res_hit")', "rising_edge")),
     "res_hit lacks its clock-to-output arc"),
    ("clock_flag_missing", "lpm_slice_ss.lib",
     lambda path: edit(path, lambda text: text.replace('pin("clk_core") {\n      direction : input;\n      clock : true;',
                                                       'pin("clk_core") {\n      direction : input;', 1)),
     "clk_core is not a clock pin"),
    ("liberty_cut_short", "lpm_slice_ff.lib", cut_half, "Liberty is cut short|Liberty does not parse"),
    ("budget_report_missing", "lpm_slice_ss.rpt", os.remove, "lpm_slice_ss.rpt is missing"),
    ("fill_in_functional_netlist", "lpm_slice.v",
     lambda path: shutil.copyfile(os.path.join(os.path.dirname(path), "lpm_slice_physical.v"), path),
     "fill, decap or tap cells"),
    ("spef_not_the_routed_one", "lpm_slice.spef", cut_half, "differs from"),
    ("shift_sdc_missing", "lpm_slice_shift.sdc", os.remove, "lpm_slice_shift.sdc is missing"),
    ("model_sdc_drives_clock", "model_sdc", None, "still set a driving cell"),
)


def main():
    parser = argparse.ArgumentParser(description="bad inputs of the hand-off check")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--common-sdc", required=True, help="the unfiltered common constraints")
    parser.add_argument("--model-sdc", required=True)
    parser.add_argument("check_arguments", nargs=argparse.REMAINDER, help="-- then the check's --def, --spef, --tech-lef and --layout-run")
    arguments = parser.parse_args()
    passed_on = [word for word in arguments.check_arguments if word != "--"]

    missed = 0
    for name, target, change, expected in CASES:
        folder = os.path.join(arguments.work, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for view in VIEWS:
            os.symlink(os.path.abspath(os.path.join(arguments.views, view)), os.path.join(folder, view))
        model_sdc = os.path.abspath(arguments.model_sdc)
        if target == "model_sdc":
            model_sdc = os.path.abspath(arguments.common_sdc)
        else:
            path = os.path.join(folder, target)
            os.remove(path)
            if target != "lpm_slice.spef":
                shutil.copyfile(os.path.join(arguments.views, target), path)
            else:
                os.symlink(os.path.abspath(os.path.join(arguments.views, target)), path)
            change(path)
        command = [sys.executable, CHECK, "--views", folder, "--model-sdc", model_sdc,
                   "--work", os.path.join(folder, "work")] + passed_on
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        output = result.stdout + result.stderr
        with open(os.path.join(arguments.work, f"{name}.log"), "w", encoding="utf-8") as handle:
            handle.write(output)
        failures = [line for line in output.splitlines() if line.startswith("FAIL:")]
        caught = [line for line in failures if re.search(expected, line)]
        if result.returncode != 0 and "HANDOFF CHECK FAIL" in output and caught:
            print(f"HANDOFF CASE PASS {name}: {caught[0][:150]}")
        else:
            print(f"NOT CAUGHT {name}: exit {result.returncode}, expected '{expected}', see {arguments.work}/{name}.log")
            missed += 1

    if missed:
        print(f"HANDOFF CASES FAIL: {missed} of {len(CASES)} bad inputs not caught")
        return 1
    print(f"HANDOFF CASES PASS: {len(CASES)} of {len(CASES)} bad inputs caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
