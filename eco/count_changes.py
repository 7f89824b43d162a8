#!/usr/bin/env python3
# ==============================================================================
# count_changes.py
# Instances an ECO added, resized or moved against its base
# ==============================================================================

import argparse
import math
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\b.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# Fill is removed and placed anew by every round, so it is not counted.
FILL = re.compile(r"sky130_fd_sc_hd__fill_\d+$")


def read_components(path):
    cells = {}
    units = 1000
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        text = ""
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            text += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(" ".join(text.split()))
            text = ""
            if match is None:
                continue
            name, master, status, x, y, orient = match.groups()
            if FILL.match(master):
                continue
            cells[name] = (master, int(x) / units, int(y) / units, orient, status)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Counts the instances that an ECO changed against its base.")
    parser.add_argument("base", help="DEF of the base database")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--max-instances", type=int, default=1500)
    parser.add_argument("--max-move", type=float, default=20.0, help="largest move in um")
    parser.add_argument("--list", help="file that gets every changed instance")
    arguments = parser.parse_args()

    base = read_components(arguments.base)
    eco = read_components(arguments.eco)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = []
    moved = []
    largest = (0.0, "")
    for name in sorted(set(base) & set(eco)):
        before, after = base[name], eco[name]
        distance = math.hypot(after[1] - before[1], after[2] - before[2])
        if before[0] != after[0]:
            resized.append(name)
        elif before[1:4] != after[1:4]:
            moved.append(name)
        if distance > largest[0]:
            largest = (distance, name)

    changed = len(added) + len(resized) + len(moved) + len(removed)
    print(f"Base {arguments.base}: {len(base)} instances without fill")
    print(f"ECO  {arguments.eco}: {len(eco)} instances without fill")
    print(f"Added     {len(added):7d}")
    print(f"Resized   {len(resized):7d}")
    print(f"Moved     {len(moved):7d}")
    print(f"Removed   {len(removed):7d}")
    print(f"Changed   {changed:7d}  limit {arguments.max_instances}")
    print(f"Largest move {largest[0]:.3f} um  limit {arguments.max_move:.3f} um  {largest[1]}")

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for kind, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
                for name in names:
                    listing.write(f"{kind} {name}\n")

    faults = []
    if changed > arguments.max_instances:
        faults.append(f"{changed} instances changed, over the limit of {arguments.max_instances}")
    if largest[0] > arguments.max_move:
        faults.append(f"{largest[1]} moved {largest[0]:.3f} um, over the limit of {arguments.max_move} um")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
