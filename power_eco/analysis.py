#!/usr/bin/env python3
"""Where the workload power of a layout goes, and what each kind of change could recover.

Reads the sign-off power run's instance table (power/instances.tsv) and the per-cell slack tables that
power_eco/slack.tcl writes (setup at SS and hold at FF, in func and shift mode). Prints:
  1. power by group: clock buffers and gates, flops, macros, hold buffers and delay cells, and the other
     (combinational) cells by threshold voltage and by drive strength;
  2. for the standard cells outside the clock tree, the cells of each kind of change by the setup slack at SS of
     the worst path through them (the lower of func and shift) and their workload power.
Exits 1 when a table is missing, empty or has a cell that the others lack."""
import argparse
import collections
import csv
import re
import sys

VT = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def split_master(master):
    match = re.match(r"^(.*)_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        return master, None
    return match.group(1), VT[match.group(2)]


def drive(base):
    match = re.search(r"x(\d+)(p\d+)?f?$", base)
    if not match:
        return None
    return float(match.group(1) + ("." + match.group(2)[1:] if match.group(2) else ""))


def drive_group(base):
    value = drive(base)
    if value is None:
        return "other"
    if value <= 1:
        return "x1 and below"
    if value <= 2:
        return "x2"
    if value <= 4:
        return "x3 to x4"
    return "x5 and above"


def read_table(path, key="instance"):
    with open(path) as handle:
        rows = {row[key].replace("\\", ""): row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        raise SystemExit(f"error: {path} holds no row")
    return rows


def number(text):
    return float("inf") if text == "inf" else float(text)


def group_of(name, master, base, vt, clock):
    if vt is None:
        return "macros"
    if re.match(r"^(TAPCELL|FILLER|DECAP|FILLERxp)", base):
        return "physical (tap, fill, decap)"
    if clock:
        return "clock buffers and gates"
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", base):
        return "flops"
    if name.startswith("hold") or re.match(r"^HB\d", base):
        return "hold buffers and delay cells"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="power/instances.tsv of the sign-off's power run")
    parser.add_argument("--setup", nargs="+", required=True, help="slack tables at SS (func, shift)")
    parser.add_argument("--hold", nargs="+", required=True, help="slack tables at FF (func, shift)")
    parser.add_argument("--bins", default="0,25,50,75,100,150,200,300", help="setup slack bins in ps")
    parser.add_argument("--masters", help="list of the kit's masters (one a line), for the downsizing list")
    parser.add_argument("--downsize-out", help="write the downsizing candidates with at least --downsize-slack ps "
                        "as a swap list (instance, original, final, rule, slack) for power_eco/power.tcl")
    parser.add_argument("--downsize-slack", type=float, default=100.0)
    parser.add_argument("--dont-use", default="*x1p*_ASAP7* *xp*_ASAP7*", help="masters the flow may not use")
    args = parser.parse_args()

    power = read_table(args.power)
    setup_tables = [read_table(path) for path in args.setup]
    hold_tables = [read_table(path) for path in args.hold]
    cells = setup_tables[0]
    for table in setup_tables[1:] + hold_tables:
        if set(table) != set(cells):
            print("error: the slack tables list different cells")
            return 1

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    candidates = []
    total = [0.0] * 4
    for name, row in power.items():
        master = row["cell"]
        base, vt = split_master(master)
        values = [float(row[f]) * 1e3 for f in ("internal_w", "switching_w", "leakage_w", "total_w")]
        total = [a + b for a, b in zip(total, values)]
        slack_row = cells.get(name)
        if vt is not None and slack_row is None and not re.match(r"^(TAPCELL|FILLER|DECAP)", base):
            print(f"error: {name} ({master}) is in the power table but has no slack")
            return 1
        clock = slack_row is not None and slack_row["clock"] == "1"
        group = group_of(name, master, base, vt, clock)
        label = group
        if group == "combinational":
            label = f"combinational {vt}, {drive_group(base)}"
        elif group in ("flops", "hold buffers and delay cells", "clock buffers and gates"):
            label = f"{group} {vt}"
        entry = groups[label]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
        if group in ("combinational", "flops", "hold buffers and delay cells") and slack_row is not None:
            setup = min(number(table[name]["setup_ps"]) for table in setup_tables)
            hold = min(number(table[name]["hold_ps"]) for table in hold_tables)
            candidates.append((name, base, vt, group, setup, hold, values))

    print("1. workload power by group (mW)")
    print(f"{'group':48s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    for label, entry in sorted(groups.items(), key=lambda item: -item[1][4]):
        print(f"{label:48s} {entry[0]:7d} {entry[1]:9.4f} {entry[2]:9.4f} {entry[3]:9.4f} {entry[4]:9.4f}")
    print(f"{'all instances (macros at their views only)':48s} {len(power):7d} "
          + " ".join(f"{value:9.4f}" for value in total))

    bins = [float(value) for value in args.bins.split(",")]
    print()
    print("2. cells outside the clock tree by the setup slack at SS of their worst path (lower of func and shift)")
    print("   count / workload power / internal power / leakage, in mW, for each slack at or above the bin")
    kinds = [
        ("SLVT cells (to LVT)", lambda c: c[2] == "SLVT"),
        ("LVT cells (to RVT)", lambda c: c[2] == "LVT"),
        ("RVT cells", lambda c: c[2] == "RVT"),
        ("drive above x1 (downsizing)", lambda c: c[3] == "combinational" and (drive(c[1]) or 0) > 1),
        ("buffers and inverters (removal)", lambda c: c[3] == "combinational" and re.match(r"^(BUF|INV)", c[1])),
        ("hold buffers, hold slack at FF 30 ps or more", lambda c: c[3] == "hold buffers and delay cells" and c[5] >= 30),
        ("hold buffers, any hold slack", lambda c: c[3] == "hold buffers and delay cells"),
    ]
    header = "".join(f" {'>=' + str(int(b)) + ' ps':>32s}" for b in bins)
    print(f"{'kind':48s}{header}")
    for label, test in kinds:
        chosen = [c for c in candidates if test(c)]
        line = f"{label:48s}"
        for low in bins:
            inside = [c for c in chosen if c[4] >= low]
            line += (f" {len(inside):7d}/{sum(c[6][3] for c in inside):7.4f}/{sum(c[6][0] for c in inside):7.4f}"
                     f"/{sum(c[6][2] for c in inside):7.4f}")
        print(line)
    if args.downsize_out:
        import fnmatch
        masters = set(line.strip() for line in open(args.masters) if line.strip())
        banned = args.dont_use.split()
        written = 0
        with open(args.downsize_out, "w") as out:
            out.write("instance\toriginal\tfinal\trules\tslack_ps\n")
            for name, base, vt, group, setup, hold, values in candidates:
                if group != "combinational" or setup < args.downsize_slack:
                    continue
                size = drive(base)
                family = re.sub(r"x\d+(p\d+)?f?$", "", base)
                smaller = []
                for master in masters:
                    other, other_vt = split_master(master)
                    if other_vt != vt or re.sub(r"x\d+(p\d+)?f?$", "", other) != family:
                        continue
                    if any(fnmatch.fnmatch(master, pattern) for pattern in banned):
                        continue
                    other_size = drive(other)
                    if other_size is not None and size is not None and other_size < size:
                        smaller.append((other_size, master))
                if smaller:
                    target = max(smaller)[1]
                    original = f"{base}_ASAP7_75t_{[k for k, v in VT.items() if v == vt][0]}"
                    out.write(f"{name}\t{original}\t{target}\tdownsize\t{setup:.1f}\n")
                    written += 1
        print(f"\ndownsizing candidates with {args.downsize_slack:.0f} ps or more written: {written}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
