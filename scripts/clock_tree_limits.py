#!/usr/bin/env python3
# ==============================================================================
# clock_tree_limits.py
# Trunk buffers and mean clock arrival against the project's limits
# ==============================================================================
"""Judges a clock tree against the project's limits.

    clock_tree_limits.py COUNT_REPORT SIGNOFF_REPORT_JSON --clock clk
                         --trunk 180 [--arrival 3.15] --corner ss_100C_1v60

COUNT_REPORT is the table of scripts/clock_tree_count.tcl; the trunk buffers
of the clock must be at most --trunk. The mean arrival of the clock at the
registers is the sign-off's clocks figure of its functional mode at the
corner, on the sign-off's own extraction, and must be at most --arrival (ns);
without --arrival it is reported and not judged. Exits 1 on a figure over its
limit and 2 on a missing figure.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("count_report")
    parser.add_argument("signoff_report")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--trunk", type=int, required=True)
    parser.add_argument("--arrival", type=float)
    parser.add_argument("--corner", default="ss_100C_1v60")
    args = parser.parse_args()
    try:
        trunk = None
        with open(args.count_report) as report:
            header = report.readline().split()
            if header[:2] != ["clock", "trunk"]:
                raise ValueError(f"{args.count_report}: not a clock tree count")
            for line in report:
                fields = line.split()
                if fields and fields[0] == args.clock:
                    trunk = int(fields[1])
        if trunk is None:
            raise ValueError(f"{args.count_report}: no row of {args.clock}")
        with open(args.signoff_report) as stream:
            figures = json.load(stream)["figures"]
        arrival = float(figures[f"clock_arrival_{args.clock}_func_{args.corner}_ns"])
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"clock_tree_limits: FAIL, {error}")
        return 2
    failed = 0
    for name, value, limit, unit in (("trunk buffers", trunk, args.trunk, ""),
                                     (f"mean arrival at {args.corner}", arrival, args.arrival, " ns")):
        if limit is None:
            print(f"      {args.clock} {name:32s} {value:g}{unit}, no limit")
            continue
        bad = value > limit
        failed += bad
        print(f"{'MISS' if bad else 'ok  '}  {args.clock} {name:32s} {value:g}{unit}, at most {limit:g}{unit}")
    if failed:
        print(f"clock_tree_limits: FAIL, {failed} figure(s) of the {args.clock} tree over the limit")
        return 1
    print(f"clock_tree_limits: PASS, the {args.clock} tree is within its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
