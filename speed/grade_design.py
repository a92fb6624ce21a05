"""Write the speed grade's design description from revision 2's: clk_core at the grade's period, its constraints."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="revision 2's design description")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core's period")
    parser.add_argument("--bench-period-ns", type=float, required=True, help="clk_core's period in the bench's runs")
    parser.add_argument("--sdc", nargs="+", required=True, help="the functional constraints")
    args = parser.parse_args()
    with open(args.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(clocks) != 1:
        print(f"error: {args.source} has {len(clocks)} clk_core entries, expected 1")
        return 1
    clocks[0]["period_ns"] = args.bench_period_ns
    clocks[0]["target_ns"] = args.period_ns
    if "flow" not in design or "sdc" not in design["flow"]:
        print(f"error: {args.source} names no flow constraints")
        return 1
    design["flow"]["sdc"] = args.sdc
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
