#!/usr/bin/env python3
# ==============================================================================
# clock_tree_power.py
# Workload power of trunk and leaf clock buffers
# ==============================================================================
"""Sums the sign-off power run's instance table over the buffers that
scripts/clock_tree_count.tcl listed, by clock and by trunk or leaf.

    clock_tree_power.py LIST instances.tsv
"""

import collections
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    kinds = {}
    for number, line in enumerate(open(sys.argv[1]), 1):
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("trunk", "leaf"):
            sys.exit(f"clock_tree_power: {sys.argv[1]}:{number}: unread line")
        kinds[fields[0].replace("\\", "")] = (fields[1], fields[2])
    power = collections.Counter()
    count = collections.Counter()
    found = 0
    with open(sys.argv[2]) as table:
        if table.readline().split("\t")[0] != "instance":
            sys.exit(f"clock_tree_power: {sys.argv[2]}: no instance table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            name = fields[0].replace("\\", "")
            if name in kinds:
                power[kinds[name]] += float(fields[5]) * 1e3
                count[kinds[name]] += 1
                found += 1
    if found != len(kinds):
        sys.exit(f"clock_tree_power: {len(kinds) - found} listed buffers missing from the power table")
    print(f"{'clock':8s} {'kind':6s} {'buffers':>8s} {'mW':>7s}")
    for key in sorted(count):
        print(f"{key[0]:8s} {key[1]:6s} {count[key]:8d} {power[key]:7.2f}")


if __name__ == "__main__":
    main()
