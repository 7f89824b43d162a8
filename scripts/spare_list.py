#!/usr/bin/env python3
# ==============================================================================
# spare_list.py
# Spare cells of a layout DEF, free or used
# ==============================================================================
"""Write the spare cells of a DEF, one a line, each marked free or used, for the hand-off."""

import argparse
import re
import sys


def components(text):
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError("no COMPONENTS section")
    return text[start.end():end.start()].split(";")


def pin_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = pin = None
    return directions


def spare_nets(text, prefix):
    """Connections of every net that reaches a spare cell."""
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise ValueError("no NETS section")
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = {}
    for entry in text[start.end():end.start()].split(";"):
        head = entry.split("+", 1)[0]
        if prefix + "_" not in head:
            continue
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            raise ValueError(f"unread net '{entry.strip()[:60]}'")
        nets[match.group(1)] = pin_pattern.findall(head[match.end():])
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--out", required=True, help="list to write")
    parser.add_argument("--lef", required=True, action="append", help="cell LEF, for the pin directions (repeatable)")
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

    # Pins of each spare cell and the nets they sit on
    directions = pin_directions(args.lef)
    try:
        nets = spare_nets(text, args.prefix)
    except ValueError as error:
        sys.exit(f"spare_list: FAIL, {error} in {args.def_file}")
    cells = {row[1]: row for row in rows}
    pins = {name: [] for name in cells}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance not in cells:
                continue
            master = cells[instance][2]
            if (master, pin) not in directions:
                sys.exit(f"spare_list: FAIL, no direction of {master} pin {pin} in the LEF")
            pins[instance].append((pin, directions[(master, pin)], net))

    # A spare is used once an input leaves its group's tie nets or its output
    # drives a pin or port. A tie is used once its nets reach another cell.
    tie_nets = {}
    for name, row in cells.items():
        if name == f"{args.prefix}_{row[0]}_tie":
            tie_nets[row[0]] = {net for pin, direction, net in pins[name] if direction == "OUTPUT"}
    uses = {}
    for name, row in cells.items():
        group = row[0]
        own = tie_nets.get(group, set())
        if name == f"{args.prefix}_{group}_tie":
            reached = sorted(net for net in own if any(not instance.startswith(f"{args.prefix}_{group}_")
                                                       for instance, _ in nets[net]))
            uses[name] = ("used", ",".join(reached)) if reached else ("free", "-")
            continue
        moved = any(direction == "INPUT" and net not in own for pin, direction, net in pins[name])
        driven = [net for pin, direction, net in pins[name] if direction == "OUTPUT" and len(nets[net]) > 1]
        if moved or driven:
            uses[name] = ("used", ",".join(driven) or "none")
        else:
            uses[name] = ("free", "-")

    rows.sort(key=lambda row: (row[0], row[1]))
    groups = len({row[0] for row in rows})
    used = sum(1 for use, _ in uses.values() if use == "used")
    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.def_file.split('/')[-1]}: {len(rows)} cells in {groups} groups, {used} used\n")
        out.write("# x and y are the lower left corner in um, as placed in the DEF\n")
        out.write("# net is the net a used cell drives, none when its output is open\n")
        out.write(f"{'group':<8} {'name':<28} {'cell':<28} {'x':>10} {'y':>10} {'orient':<6} {'status':<6} use  net\n")
        for group, name, cell, x, y, orientation, status in rows:
            use, net = uses[name]
            out.write(f"{group:<8} {name:<28} {cell:<28} {x:10.3f} {y:10.3f} {orientation:<6} {status:<6} {use} {net}\n")
    print(f"spare_list: {len(rows)} cells in {groups} groups, {used} used, written to {args.out}")


if __name__ == "__main__":
    main()
