#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
POWER = os.path.join(ROOT, "scripts", "shift_power.tcl")
GRID = os.path.join(ROOT, "scripts", "ir_grid.tcl")
REPORT = os.path.join(ROOT, "scripts", "shift_ir_report.py")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
MACROS = ("fakeram", "fakeregfile")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8") as handle:
        return handle.read()


def write_text(path, text):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


# internal and leakage power groups and the cells' leakage, as a library with timing data only
def strip_power(text):
    pattern = re.compile(r"\b(?:internal_power|leakage_power)\s*\(\s*\)\s*\{|\bcell_leakage_power\s*:[^;]*;")
    braces = re.compile(r"[{}]")
    pieces = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        pieces.append(text[position:match.start()])
        position = match.end()
        if match.group(0).endswith("{"):
            depth = 1
            for brace in braces.finditer(text, position):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    position = brace.end()
                    break
            else:
                raise RuntimeError("a power group does not close")
    pieces.append(text[position:])
    stripped = "".join(pieces)
    if stripped == text:
        raise RuntimeError("no power data to remove")
    return stripped


# every tenth net of the block left out, as from a simulation of another netlist
def drop_nets(source, target):
    kept = []
    dropped = 0
    for line in read_text(source).splitlines(keepends=True):
        if re.match(r"\(_\d+_ \(T0 ", line):
            dropped += 1
            if dropped % 10 == 0:
                continue
        kept.append(line)
    write_text(target, "".join(kept))


def drop_cell_rows(source, target):
    lines = read_text(source).splitlines(keepends=True)
    kept = [lines[0]]
    logic = 0
    for line in lines[1:]:
        cell = line.split("\t")[1]
        if not cell.startswith(PHYSICAL + MACROS):
            logic += 1
            if logic % 100 == 0:
                continue
        kept.append(line)
    write_text(target, "".join(kept))


def edit_row(source, target, number, change):
    lines = read_text(source).splitlines(keepends=True)
    lines[number] = change(lines[number])
    write_text(target, "".join(lines))


def cut_mid_line(source, target):
    text = read_text(source)
    middle = text.index("\n", len(text) // 2)
    write_text(target, text[:middle + 10])


def first_half_lines(source, target):
    lines = read_text(source).splitlines(keepends=True)
    write_text(target, "".join(lines[:len(lines) // 2]))


class Run:
    def __init__(self, arguments):
        self.arguments = arguments
        self.good = os.path.abspath(arguments.run)

    def good_file(self, name):
        return os.path.join(self.good, name)

    def power_env(self, folder, libs=None, saif=None):
        env = dict(os.environ)
        env.update(LPM_LIBS=" ".join(libs or self.arguments.libs.split()), LPM_DB=self.arguments.db,
                   LPM_SPEF=self.arguments.spef, LPM_SDC=self.arguments.sdc,
                   LPM_SAIF=saif or self.good_file("shift.saif"), LPM_SAIF_SCOPE=self.arguments.scope,
                   LPM_OUT=folder, LPM_UNANNOTATED_MAX="0.03")
        return env

    def run_power(self, folder, **change):
        command = shlex.split(self.arguments.openroad) + [POWER]
        return subprocess.run(command, cwd=ROOT, env=self.power_env(folder, **change), capture_output=True,
                              text=True, timeout=3600)

    def run_report(self, power, estimate, voltages, *extra):
        command = [sys.executable, REPORT, "--power", power, "--estimate", estimate, "--folder", voltages, *extra]
        return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)

    # a copy of the good voltage folder, by links, with one file changed
    def voltages(self, folder, name=None, change=None):
        target = os.path.join(folder, "ir")
        os.makedirs(target)
        for net in ("VDD", "VSS"):
            path = os.path.join(target, f"{net}.voltage.csv")
            if f"{net}.voltage.csv" == name:
                if change:
                    change(self.good_file(f"ir/{net}.voltage.csv"), path)
            else:
                os.symlink(self.good_file(f"ir/{net}.voltage.csv"), path)
        return target


def power_missing_nets(run, folder):
    saif = os.path.join(folder, "shift.saif")
    drop_nets(run.good_file("shift.saif"), saif)
    return run.run_power(folder, saif=saif)


def power_library_left_out(run, folder):
    libs = [lib for lib in run.arguments.libs.split() if "_LVT_" not in os.path.basename(lib)]
    return run.run_power(folder, libs=libs)


def power_libraries_without_power(run, folder):
    libs = []
    os.makedirs(os.path.join(folder, "views"))
    for lib in run.arguments.libs.split():
        target = os.path.join(folder, "views", re.sub(r"\.gz$", "", os.path.basename(lib)))
        write_text(target, strip_power(read_text(lib)))
        libs.append(target)
    return run.run_power(folder, libs=libs)


def report_table_missing(run, folder):
    return run.run_report(os.path.join(folder, "instances.tsv"), run.good_file("ir/ir_estimate.rpt"),
                          run.good_file("ir"))


def report_table_malformed(run, folder):
    table = os.path.join(folder, "instances.tsv")
    def with_unit(line):
        fields = line.rstrip("\n").split("\t")
        fields[2] += "W"
        return "\t".join(fields) + "\n"
    edit_row(run.good_file("instances.tsv"), table, 1000, with_unit)
    return run.run_report(table, run.good_file("ir/ir_estimate.rpt"), run.good_file("ir"))


def report_voltage_missing(run, folder):
    return run.run_report(run.good_file("instances.tsv"), run.good_file("ir/ir_estimate.rpt"),
                          run.voltages(folder, "VSS.voltage.csv"))


def report_voltage_cut(run, folder):
    return run.run_report(run.good_file("instances.tsv"), run.good_file("ir/ir_estimate.rpt"),
                          run.voltages(folder, "VDD.voltage.csv", cut_mid_line))


def report_voltage_not_a_number(run, folder):
    def nan(source, target):
        edit_row(source, target, 5000, lambda line: re.sub(r",[^,]*$", ",nan\n", line))
    return run.run_report(run.good_file("instances.tsv"), run.good_file("ir/ir_estimate.rpt"),
                          run.voltages(folder, "VDD.voltage.csv", nan))


def report_voltage_short(run, folder):
    return run.run_report(run.good_file("instances.tsv"), run.good_file("ir/ir_estimate.rpt"),
                          run.voltages(folder, "VSS.voltage.csv", first_half_lines))


def report_estimate_without_power_line(run, folder):
    estimate = os.path.join(folder, "ir_estimate.rpt")
    write_text(estimate, "".join(line for line in read_text(run.good_file("ir/ir_estimate.rpt")).splitlines(True)
                                 if not line.startswith("cells ")))
    return run.run_report(run.good_file("instances.tsv"), estimate, run.good_file("ir"))


def report_cell_without_row(run, folder):
    table = os.path.join(folder, "instances.tsv")
    drop_cell_rows(run.good_file("instances.tsv"), table)
    env = dict(os.environ)
    env.update(LPM_IR_DB=run.arguments.db, LPM_IR_OUT=os.path.join(folder, "ir"), LAYOUT_SUPPLY_VOLTS="0.7",
               LPM_IR_POWER=table, LPM_IR_SOURCES=run.arguments.sources)
    grid = subprocess.run(shlex.split(run.arguments.openroad) + [GRID], cwd=ROOT, env=env, capture_output=True,
                          text=True, timeout=3600)
    if grid.returncode != 0:
        return grid
    return run.run_report(table, os.path.join(folder, "ir", "ir_estimate.rpt"), os.path.join(folder, "ir"))


def report_over_limit(run, folder):
    return run.run_report(run.good_file("instances.tsv"), run.good_file("ir/ir_estimate.rpt"), run.good_file("ir"),
                          "--limit", "0.5")


# name, step, how the bad input is made and run, what the failure must say
CASES = (
    ("activity_misses_nets", "power", power_missing_nets, r"FLW-0971\].*signal pins have no simulated activity"),
    ("library_left_out", "power", power_library_left_out, r"FLW-0974\].*cells have no library view"),
    ("libraries_without_power", "power", power_libraries_without_power, r"FLW-0972\].*no power: internal 0"),
    ("power_table_missing", "report", report_table_missing, r"power table: .*No such file"),
    ("power_table_malformed", "report", report_table_malformed, r"line 1001 is not a power row"),
    ("voltage_file_missing", "report", report_voltage_missing, r"VSS\.voltage\.csv: .*No such file"),
    ("voltage_file_cut", "report", report_voltage_cut, r"VDD\.voltage\.csv: "),
    ("voltage_not_a_number", "report", report_voltage_not_a_number, r"VDD\.voltage\.csv line 5001: .*nan"),
    ("voltage_file_short", "report", report_voltage_short, r"VSS\.voltage\.csv lacks \d+ instances"),
    ("estimate_without_power_line", "report", report_estimate_without_power_line, r"has no power line"),
    ("cell_without_row", "report", report_cell_without_row, r"\d+ cells of the layout have no row"),
    ("drop_over_limit", "limit", report_over_limit, r"^VDD: worst .* over the 0\.5% limit"),
)


def judge(name, step, result, expected):
    output = result.stdout + result.stderr
    if step == "power":
        lines = [line for line in output.splitlines() if line.startswith("[ERROR ")]
        failed = result.returncode != 0
    elif step == "limit":
        lines = output.splitlines()
        failed = result.returncode == 1 and "SHIFT IR ESTIMATE OVER LIMIT" in output
    else:
        lines = [line for line in output.splitlines() if line.startswith("error: ")]
        failed = result.returncode == 1 and "SHIFT IR FAIL" in output and "SHIFT IR ESTIMATE" not in output
    caught = [line for line in lines if re.search(expected, line)]
    return output, failed and caught, caught[0] if caught else None


def main():
    parser = argparse.ArgumentParser(description="bad inputs of the shift-mode power step and the drop report")
    parser.add_argument("--run", required=True, help="output folder of a passing make shift-ir")
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--openroad", required=True, help="OpenROAD and its options, one session a case")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    arguments.sources = os.path.abspath(arguments.sources)

    needed = ("shift.saif", "instances.tsv", "ir/ir_estimate.rpt", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv")
    absent = [name for name in needed if not os.path.isfile(os.path.join(arguments.run, name))]
    if absent:
        print(f"error: {arguments.run} lacks {', '.join(absent)}: run make shift-ir first")
        print("SHIFT IR CASES FAIL")
        return 1

    run = Run(arguments)
    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)

    def attempt(case):
        name, step, make, expected = case
        folder = os.path.abspath(os.path.join(arguments.work, name))
        os.makedirs(folder)
        try:
            result = make(run, folder)
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            return name, None, f"the case could not be run: {error}"
        output, caught, line = judge(name, step, result, expected)
        with open(os.path.join(arguments.work, f"{name}.log"), "w", encoding="utf-8") as handle:
            handle.write(output)
        if caught:
            return name, True, line
        return name, False, f"exit {result.returncode}, expected '{expected}', see {arguments.work}/{name}.log"

    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, caught, message in pool.map(attempt, CASES):
            if caught:
                print(f"caught {name}: {message[:160]}")
            else:
                print(f"MISSED {name}: {message}")
                missed += 1

    if missed:
        print(f"SHIFT IR CASES FAIL: {missed} of {len(CASES)} bad inputs not caught")
        return 1
    print(f"SHIFT IR CASES PASS: {len(CASES)} of {len(CASES)} bad inputs caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
