#!/usr/bin/env python3
# ==============================================================================
# handoff_references.py
# Budget reference registers against their clock's mean arrival
# ==============================================================================
"""Check the reference registers of the stand-alone SDC.

Each listing, written by flow/handoff_sdc.tcl, holds one line a clock, corner
and reference register: the mean arrival of the clock's registers, the
register's arrival and the gap. Every gap must be within --tolerance (ns) or
the check exits 1. A listing without a line for both clocks at all three
corners, or with a line that does not parse, exits 2.
"""

import argparse
import sys

CORNERS = {"ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"}
CLOCKS = {"clk", "axi_clk"}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("listings", nargs="+")
    parser.add_argument("--tolerance", type=float, default=0.010)
    args = parser.parse_args()
    failed = 0
    for path in args.listings:
        seen = set()
        try:
            with open(path) as listing:
                header = listing.readline().split()
                if header[:5] != ["clock", "corner", "mean", "arrival", "gap"]:
                    raise ValueError("no header line")
                for line in listing:
                    fields = line.split()
                    if len(fields) != 6 or fields[0] not in CLOCKS or fields[1] not in CORNERS:
                        raise ValueError(f"unparsed line: {line.rstrip()}")
                    mean, arrival, gap = (float(value) for value in fields[2:5])
                    if abs(arrival - mean - gap) > 1.5e-4:
                        raise ValueError(f"gap does not match its arrival and mean: {line.rstrip()}")
                    seen.add((fields[0], fields[1]))
                    bad = abs(gap) > args.tolerance + 1e-9
                    failed += bad
                    if bad:
                        print(f"{path}: {fields[5]} of {fields[0]} is {gap * 1000:+.1f} ps from the mean "
                              f"at {fields[1]}  FAIL")
        except (OSError, ValueError, IndexError) as error:
            print(f"handoff_references: FAIL, {path}: {error}")
            return 2
        if seen != {(clock, corner) for clock in CLOCKS for corner in CORNERS}:
            print(f"handoff_references: FAIL, {path} lacks a clock or corner")
            return 2
    if failed:
        print(f"handoff_references: FAIL, {failed} reference arrivals more than {args.tolerance * 1000:g} ps "
              "from their mean")
        return 1
    print(f"handoff_references: every reference register within {args.tolerance * 1000:g} ps of its clock's mean "
          f"at every corner ({len(args.listings)} listings)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
