#!/usr/bin/env python3
"""The least setup (or clock-to-output) margin and the least hold margin of the hand-off timing models, by port
group and corner, as the integration notes' Port budgets table gives them. Reads the views that make handoff
wrote and the DEF they came from, with the hand-off check's own readers (scripts/check_handoff.py), which
exit with its message on a view that fails."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_handoff  # noqa: E402

GROUPS = (
    ("lkp_valid, lkp_key, lkp_tag", lambda name: name.startswith(("lkp_valid", "lkp_key", "lkp_tag"))),
    ("lkp_ready", lambda name: name == "lkp_ready"),
    ("res_*", lambda name: name.startswith("res_")),
    ("clk_ctl inputs", lambda name: name.startswith(("upd_valid", "upd_data", "reg_req", "reg_write", "reg_addr",
                                                     "reg_wdata"))),
    ("clk_ctl outputs", lambda name: name.startswith(("upd_ready", "reg_ack", "reg_rdata"))),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--core-period", type=float, default=check_handoff.PERIOD["clk_core"], help="clk_core's period, ps")
    args = parser.parse_args()
    check_handoff.PERIOD["clk_core"] = args.core_period
    _, def_ports = check_handoff.read_def(args.def_file)
    rows = []
    for corner in check_handoff.CORNERS:
        path = os.path.join(args.views, f"{check_handoff.DESIGN}_{corner}.lib")
        report = os.path.join(args.views, f"{check_handoff.DESIGN}_{corner}.rpt")
        figures = check_handoff.check_liberty(path, corner, def_ports, report)
        for label, test in GROUPS:
            names = [name for name in figures if test(name)]
            if not names:
                print(f"error: no port of group {label} in {path}")
                return 1
            late = min(names, key=lambda name: figures[name][3])
            early = min(names, key=lambda name: figures[name][5])
            rows.append((corner.upper(), label, figures[late][0], f"{figures[late][3]:.1f} {late}",
                         f"{figures[early][5]:.1f} {early}"))
    print()
    print(f"{'corner':<7}{'ports':<32}{'kind':<17}{'least margin (ps)':<26}least hold margin (ps)")
    for row in rows:
        print(f"{row[0]:<7}{row[1]:<32}{row[2]:<17}{row[3]:<26}{row[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
