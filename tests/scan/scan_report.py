#!/usr/bin/env python3
import re
import sys

CHAINS = 8


def stitched_chains(path):
    chains = {}
    try:
        text = open(path).read()
    except OSError as error:
        return chains, f"stitch log unreadable: {error}"
    for match in re.finditer(r"FLW-0964\] chain (\d+): (\d+) flops on (\w+), ends on (\S+)", text):
        chains[int(match.group(1))] = {
            "length": int(match.group(2)),
            "clock": match.group(3),
            "last": match.group(4).replace("\\", ""),
        }
    if sorted(chains) != list(range(CHAINS)):
        return chains, f"stitch log names chains {sorted(chains)}, not 0 to {CHAINS - 1}"
    return chains, None


def traced_chains(path):
    chains = {}
    summary = None
    for line in open(path).read().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise SystemExit(f"error: unparsed trace line: {line}")
        if fields[0] == "all":
            summary = fields
            continue
        chains[int(fields[0])] = {
            "length": int(fields[1]),
            "inversions": int(fields[2]),
            "last": fields[3].replace("\\", ""),
            "status": fields[4],
        }
    return chains, summary


def flushed_chains(path):
    chains = {}
    done = False
    pattern = re.compile(r"^flush: chain (\d+) length (\d+|none) parity ([01-]) "
                         r"first_known (-?\d+) unknown_after (\d+|-) window (\d+)$")
    for line in open(path, errors="replace"):
        line = line.strip()
        if line == "flush: done":
            done = True
        elif line.startswith("flush: chain"):
            match = pattern.match(line)
            if not match:
                raise SystemExit(f"error: unparsed flush line: {line}")
            length, parity, first, unknown, window = match.group(2, 3, 4, 5, 6)
            chains[int(match.group(1))] = {
                "length": None if length == "none" else int(length),
                "parity": None if parity == "-" else int(parity),
                "first_known": int(first),
                "unknown_after": None if unknown == "-" else int(unknown),
                "window": int(window),
            }
    return chains, done


def main():
    stitch_log, trace_table, sim_log, sim_status = sys.argv[1:5]
    problems = []

    stitched, stitch_error = stitched_chains(stitch_log)
    if stitch_error:
        problems.append(stitch_error)
    traced, summary = traced_chains(trace_table)
    flushed, done = flushed_chains(sim_log)
    if sim_status != "0":
        problems.append(f"simulation exit {sim_status}")
    if not done:
        problems.append("simulation did not reach the end of the flush")
    if summary is None:
        problems.append("trace table has no total line")
    elif summary[4] != "ok":
        problems.append(f"trace: {summary[4]} of {summary[1]}")

    rows = []
    for chain in range(CHAINS):
        stitch = stitched.get(chain, {})
        trace = traced.get(chain)
        flush = flushed.get(chain)
        faults = []
        if trace is None:
            faults.append("not traced")
        elif trace["status"] != "ok":
            faults.append(f"trace {trace['status']}")
        if flush is None:
            faults.append("no flush result")
        elif flush["length"] is None:
            faults.append(f"does not flush within {flush['window']} cycles")
        else:
            if flush["unknown_after"]:
                faults.append(f"X on scan_out in {flush['unknown_after']} cycles after the flush")
            if trace and flush["length"] != trace["length"]:
                faults.append("flush and trace lengths differ")
            if trace and flush["parity"] != trace["inversions"] % 2:
                faults.append("flush and trace inversion parities differ")
        if stitch and trace:
            if stitch["length"] != trace["length"]:
                faults.append("trace and stitch lengths differ")
            if stitch["last"] != trace["last"]:
                faults.append(f"ends on {trace['last']}, stitched to end on {stitch['last']}")
        elif not stitch:
            faults.append("not in the stitch log")

        def show(value):
            return "-" if value is None else str(value)

        rows.append([
            str(chain),
            stitch.get("clock", "-"),
            show(stitch.get("length")),
            show(trace and trace["length"]),
            show(flush and flush["length"]),
            show(trace and trace["inversions"]),
            show(flush and flush["parity"]),
            "pass" if not faults else "FAIL: " + "; ".join(faults),
        ])
        if faults:
            problems.append(f"chain {chain}")

    header = ["chain", "clock", "stitched", "traced", "flushed", "inversions", "parity", "result"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])

    if summary is not None:
        print(f"scan flops: {summary[1]}, {summary[4]}")
    if problems:
        print("SCAN SHIFT FAIL: " + ", ".join(problems))
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
