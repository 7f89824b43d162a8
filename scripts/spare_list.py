#!/usr/bin/env python3
# ==============================================================================
# spare_list.py
# Spare cells of a layout DEF by group
# ==============================================================================
"""Write the spare cells of a DEF, one a line, for the hand-off."""

import argparse
import re
import sys


def components(text):
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError("no COMPONENTS section")
    return text[start.end():end.start()].split(";")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--out", required=True, help="list to write")
    parser.add_argument("def_file", help="placed or routed DEF")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"spare_list: FAIL, no UNITS in {args.def_file}")
    dbu = int(units.group(1))

    name_pattern = re.compile(re.escape(args.prefix) + r"_([^_]+)_(.+)$")
    entry_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
    place_pattern = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    rows = []
    for entry in components(text):
        entry = entry.strip()
        if not entry:
            continue
        match = entry_pattern.match(entry)
        if not match:
            sys.exit(f"spare_list: FAIL, unread component '{entry[:60]}'")
        name, cell, rest = match.groups()
        spare = name_pattern.match(name)
        if not spare:
            continue
        place = place_pattern.search(rest)
        if not place:
            sys.exit(f"spare_list: FAIL, {name} is not placed")
        status, x, y, orientation = place.groups()
        rows.append((spare.group(1), name, cell, int(x) / dbu, int(y) / dbu, orientation, status))
    if not rows:
        sys.exit(f"spare_list: FAIL, no cell named {args.prefix}_GROUP_KIND in {args.def_file}")

    rows.sort(key=lambda row: (row[0], row[1]))
    groups = len({row[0] for row in rows})
    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.def_file.split('/')[-1]}: {len(rows)} cells in {groups} groups\n")
        out.write("# x and y are the lower left corner in um, as placed in the DEF\n")
        out.write(f"{'group':<8} {'name':<28} {'cell':<28} {'x':>10} {'y':>10} {'orient':<6} status\n")
        for group, name, cell, x, y, orientation, status in rows:
            out.write(f"{group:<8} {name:<28} {cell:<28} {x:10.3f} {y:10.3f} {orientation:<6} {status}\n")
    print(f"spare_list: {len(rows)} cells in {groups} groups written to {args.out}")


if __name__ == "__main__":
    main()
