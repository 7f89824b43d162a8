#!/usr/bin/env python3
# ==============================================================================
# cut_start.py
# Die, rows and pins of a routed DEF, as the start of a frozen check
# ==============================================================================
"""Writes a DEF that holds only the die, the rows, the tracks, the pins and the
macros of a routed DEF, with each pin's net and no other cell. The sign-off's
frozen check compares pins, pin order, outline (die and core) and the macros'
places of a new layout with it.

    cut_start.py ROUTED.def START.def --source TEXT --macros MASTER..
"""

import argparse
import hashlib
import re
import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")
PIN_NET = re.compile(r"^\s*- (\S+) \+ NET (\S+)")


def fail(message):
    sys.exit(f"cut_start: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("routed")
    parser.add_argument("start")
    parser.add_argument("--source", required=True, help="what the routed DEF is, for the header")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros to keep")
    args = parser.parse_args()

    data = open(args.routed, "rb").read()
    digest = hashlib.sha256(data).hexdigest()
    lines = data.decode().splitlines()

    header = []
    pins = []
    macros = []
    section = None
    for line in lines:
        word = line.split(" ", 1)[0]
        if section == "COMPONENTS" and len(line.split()) > 2 and line.split()[2] in args.macros:
            if not line.rstrip().endswith(";") or "FIXED" not in line:
                fail(f"macro line not on one line or not fixed: {line[:60]}")
            macros.append(line)
        if section is None and word in ("COMPONENTS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = word
        elif section is None and word == "PINS":
            section = "PINS"
            pins.append(line)
        elif section == "PINS":
            pins.append(line)
            if line.startswith("END PINS"):
                section = None
        elif section is not None:
            if line.startswith(f"END {section}"):
                section = None
        elif word in HEADER_KEYS:
            header.append(line)
        elif line.startswith("END DESIGN") or not line.strip():
            continue
        elif line.startswith("#"):
            continue
        else:
            fail(f"unread line outside the sections: {line[:60]}")

    if not any(line.startswith("DIEAREA") for line in header):
        fail("no DIEAREA")
    rows = sum(line.startswith("ROW") for line in header)
    if not rows:
        fail("no ROW")
    if not pins or not pins[-1].startswith("END PINS"):
        fail("no complete PINS section")
    if not macros:
        fail("no macro of " + " ".join(args.macros))

    signal_nets = {}
    special_nets = {}
    for line in pins:
        match = PIN_NET.match(line)
        if not match:
            continue
        pin, net = match.groups()
        target = special_nets if "+ SPECIAL" in line else signal_nets
        target.setdefault(net, []).append(pin)
    count = int(pins[0].split()[1])
    found = sum(len(names) for names in signal_nets.values()) + sum(len(names) for names in special_nets.values())
    if found != count:
        fail(f"PINS says {count} pins, {found} read")

    with open(args.start, "w") as out:
        out.write(f"# Start of the frozen check: die, rows, tracks, pins and macros of {args.source}\n")
        out.write(f"# (DEF SHA-256 {digest}), cut by scripts/cut_start.py; no other cell, wire or grid.\n")
        for line in header:
            out.write(line + "\n")
        out.write(f"COMPONENTS {len(macros)} ;\n")
        for line in macros:
            out.write(line + "\n")
        out.write("END COMPONENTS\n")
        for line in pins:
            out.write(line + "\n")
        out.write(f"SPECIALNETS {len(special_nets)} ;\n")
        for net in sorted(special_nets):
            use = "POWER" if net in ("VDD", "VPWR", "vccd1") else "GROUND"
            out.write(f"    - {net} " + " ".join(f"( PIN {pin} )" for pin in special_nets[net]) + f" + USE {use} ;\n")
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(signal_nets)} ;\n")
        for net in sorted(signal_nets):
            out.write(f"    - {net} " + " ".join(f"( PIN {pin} )" for pin in signal_nets[net]) + " ;\n")
        out.write("END NETS\nEND DESIGN\n")
    print(f"cut_start: {count} pins, {rows} rows, {len(macros)} macros, from {args.routed} ({digest[:16]})")


if __name__ == "__main__":
    main()
