#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_handoff.py")
VIEWS = ("lpm_slice.lef", "lpm_slice_ss.lib", "lpm_slice_tt.lib", "lpm_slice_ff.lib", "lpm_slice_ss.rpt",
         "lpm_slice_tt.rpt", "lpm_slice_ff.rpt", "lpm_slice.v", "lpm_slice_physical.v", "lpm_slice.spef",
         "lpm_slice.gds", "lpm_slice_func.sdc", "lpm_slice_shift.sdc", "make_platform.tcl")
LARGE = ("lpm_slice.spef", "lpm_slice.gds")
# the chip's reserved M7 tracks, from the specification
RESERVED_ORIGIN = 0.016
RESERVED_PITCH = 0.192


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


def die_height(text):
    return float(re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)\s*;", text, re.M).group(1))


# a box over the 130th reserved track, the full height of the die
def on_reserved(text, half_width):
    x = RESERVED_ORIGIN + 130 * RESERVED_PITCH
    return f"RECT  {x - half_width:.3f} 0.000 {x + half_width:.3f} {die_height(text):.3f} ;\n"


def obstruct_reserved(text):
    return in_obstructions(text, "\n    LAYER M7 ;\n", "\n    LAYER M7 ;\n     " + on_reserved(text, 0.032))


def strap_on_reserved(text):
    return text.replace("      LAYER M7 ;\n", "      LAYER M7 ;\n        " + on_reserved(text, 0.016), 1)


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


def shape_on_m8(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.cell("lpm_slice")
    top.shapes(layout.layer(80, 0)).insert(db.DBox(10.0, 10.0, 12.0, 12.0))
    os.remove(path)
    layout.write(path)


def keep_m8(text):
    return text.replace("set removed {M8 M9 V7 V8 V9 Pad}", "set removed {M9 V7 V8 V9 Pad}", 1) \
        .replace("set removed_pattern {\\m(M8|M9|V7|V8|V9|Pad)\\M}", "set removed_pattern {\\m(M9|V7|V8|V9|Pad)\\M}", 1)


def drop_port_times(text):
    return re.sub(r"^(slack \S+ \S+ \S+ \S+) \S+$", r"\1", text, flags=re.M)


def late_required(text):
    def shift(match):
        return f"{match.group(1)} {float(match.group(2)) + 3.0:.2f}"
    return re.sub(r"^(slack res_hit \S+ \S+ \S+) (\S+)$", shift, text, count=1, flags=re.M)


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
    ("model_written_under_derates", "lpm_slice_ss.lib", "derated", r"lkp_valid margin .* ps on the model"),
    ("output_off_by_3ps", "lpm_slice_ss.rpt", lambda path: edit(path, late_required), r"res_hit margin .* ps on the model"),
    ("report_without_port_times", "lpm_slice_tt.rpt", lambda path: edit(path, drop_port_times), "does not parse"),
    ("typical_model_missing", "lpm_slice_tt.lib", os.remove, "lpm_slice_tt.lib is missing"),
    ("gds_not_the_routed_one", "lpm_slice.gds", cut_half, "lpm_slice.gds differs from"),
    ("gds_shape_on_m8", "lpm_slice.gds", shape_on_m8, r"shapes on M8"),
    ("setup_script_missing", "make_platform.tcl", os.remove, "make_platform.tcl is missing"),
    ("setup_script_keeps_m8", "make_platform.tcl", lambda path: edit(path, keep_m8), "routing layers"),
)


def main():
    parser = argparse.ArgumentParser(description="bad inputs of the hand-off check")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--common-sdc", required=True, help="the unfiltered common constraints")
    parser.add_argument("--model-sdc", required=True)
    parser.add_argument("--derated-model", required=True, help="the slow model written under the derates")
    parser.add_argument("check_arguments", nargs=argparse.REMAINDER, help="-- then the arguments of the check itself")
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
            if change == "derated":
                shutil.copyfile(arguments.derated_model, path)
            else:
                # a change of a large view writes a new file in place of the link
                if target in LARGE:
                    os.symlink(os.path.abspath(os.path.join(arguments.views, target)), path)
                else:
                    shutil.copyfile(os.path.join(arguments.views, target), path)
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
