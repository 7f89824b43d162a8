#!/usr/bin/env python3
# ==============================================================================
# spef_compare.py
# Net-by-net comparison of two SPEF files of one layout
# ==============================================================================
"""Compare the parasitics of two extractions of one layout.

For each net the total capacitance (the *D_NET figure, coupling included), the
sum of its resistors and its number of coupling capacitors are read from both
files. A port that neither file holds (a port without wires) is listed and
passed over; any other selected net missing from either file fails. The nets
compared are the clock nets (every net that --clock-nets names,
one name a line) and the port nets, or those that --net names. The counts of
nets and of coupling capacitors of both files are printed as well.

With --tolerance the comparison is a check: it fails (exit 1) when a compared
net differs by more than that fraction in C or in R, or is missing. With
--same-body it also fails unless the two files are equal line for line but
for their *DATE line, which catches what totals hide (a moved capacitor, two
resistors swapped). A file that cannot be parsed, or a clock net listing that
names no net, exits 2.
"""

import argparse
import re
import sys


def read_spef(path):
    """Return ({net: (cap_pf, res_ohm, couplings)}, ports, coupling count)."""
    names = {}
    nets = {}
    ports = set()
    couplings = 0
    section = None
    net = None
    cap = res = cc = 0
    c_unit = r_unit = None
    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            word = line.split(None, 1)[0]
            if word.startswith("*"):
                if word == "*C_UNIT":
                    value, unit = line.split()[1:3]
                    c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                elif word == "*R_UNIT":
                    value, unit = line.split()[1:3]
                    r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                elif word in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = word
                elif word == "*D_NET":
                    fields = line.split()
                    net = names.get(fields[1], fields[1])
                    cap = float(fields[2])
                    res = 0.0
                    cc = 0
                    section = "*D_NET"
                elif word == "*END":
                    if net is None:
                        raise ValueError(f"{path}: *END outside a net")
                    nets[net] = (cap * c_unit, res * r_unit, cc)
                    couplings += cc
                    net = None
                    section = None
                elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", word):
                    index, name = line.split()[:2]
                    names[index] = name.replace("\\", "")
                elif section == "*PORTS" and re.fullmatch(r"\*\d+", word):
                    ports.add(names.get(word, word))
                elif section in ("*CONN",) and word in ("*P", "*I"):
                    pass
                elif word in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                              "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                              "*T_UNIT", "*L_UNIT", "*D") or word.startswith("//"):
                    pass
                else:
                    raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            elif section == "*PORTS":
                ports.add(word.replace("\\", ""))
            elif section == "*CAP":
                fields = line.split()
                if len(fields) == 4:
                    cc += 1
                elif len(fields) != 3:
                    raise ValueError(f"{path}: unparsed capacitor: {line.rstrip()}")
            elif section == "*RES":
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f"{path}: unparsed resistor: {line.rstrip()}")
                res += float(fields[3])
            elif section == "*NAME_MAP":
                raise ValueError(f"{path}: unparsed name: {line.rstrip()}")
    if c_unit is None or r_unit is None or not nets:
        raise ValueError(f"{path}: no units or no nets")
    return nets, ports, couplings


def same_body(first_path, second_path):
    """Return None if the files are equal but for *DATE lines, else the first differing line number."""
    with open(first_path) as first, open(second_path) as second:
        number = 0
        while True:
            number += 1
            a, b = first.readline(), second.readline()
            if not a and not b:
                return None
            if a.startswith("*DATE") and b.startswith("*DATE"):
                continue
            if a != b:
                return number


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference", help="SPEF that the other is compared against")
    parser.add_argument("other", help="SPEF to compare")
    parser.add_argument("--clock-nets", help="file of clock net names, one a line")
    parser.add_argument("--net", action="append", default=[], help="a net to compare (repeatable)")
    parser.add_argument("--ports", action="store_true", help="compare every port net")
    parser.add_argument("--tolerance", type=float, help="largest relative difference accepted")
    parser.add_argument("--labels", default="reference,other", help="column names of the two files")
    parser.add_argument("--summary", action="store_true", help="print only the totals and the worst nets")
    parser.add_argument("--same-body", action="store_true", help="fail unless equal but for the *DATE line")
    args = parser.parse_args()

    try:
        ref, ref_ports, ref_cc = read_spef(args.reference)
        oth, _, oth_cc = read_spef(args.other)
    except (OSError, ValueError, KeyError) as error:
        print(f"spef_compare: FAIL, {error}")
        return 2

    selected = list(args.net)
    if args.clock_nets:
        with open(args.clock_nets) as listing:
            clock_nets = [line.strip() for line in listing if line.strip() and not line.startswith("#")]
        if not clock_nets:
            print(f"spef_compare: FAIL, {args.clock_nets} names no clock net")
            return 2
        selected += clock_nets
    named = set(selected)
    if args.ports:
        selected += sorted(ref_ports)
    selected = list(dict.fromkeys(selected))
    if not selected:
        print("spef_compare: FAIL, no net selected")
        return 2

    a, b = args.labels.split(",")
    print(f"nets              {a}: {len(ref):7d}   {b}: {len(oth):7d}")
    print(f"coupling caps     {a}: {ref_cc:7d}   {b}: {oth_cc:7d}")
    print(f"{'net':40s} {a + ' C fF':>12s} {b + ' C fF':>12s} {'dC':>7s} {a + ' R':>10s} {b + ' R':>10s} {'dR':>7s} {'cc':>5s} {'cc':>5s}")
    failures = 0
    rows = []
    unwired = [name for name in selected if name not in ref and name not in oth and name not in named]
    for name in unwired:
        print(f"{name:40s} has no net in either file (no wires)")
    for name in selected:
        if name in unwired:
            continue
        if name not in ref or name not in oth:
            print(f"{name:40s} missing from {a if name not in ref else b}")
            failures += 1
            continue
        (rc, rr, rn), (oc, orr, on) = ref[name], oth[name]
        dc = (oc - rc) / rc if rc else (0.0 if oc == rc else float("inf"))
        dr = (orr - rr) / rr if rr else (0.0 if orr == rr else float("inf"))
        bad = args.tolerance is not None and (abs(dc) > args.tolerance or abs(dr) > args.tolerance)
        failures += bad
        rows.append((max(abs(dc), abs(dr)), name, rc, oc, dc, rr, orr, dr, rn, on, bad))
    shown = sorted(rows, reverse=True)[:10] if args.summary else rows
    for _, name, rc, oc, dc, rr, orr, dr, rn, on, bad in shown:
        print(f"{name:40s} {rc * 1e3:12.3f} {oc * 1e3:12.3f} {dc * 100:6.2f}% {rr:10.3f} {orr:10.3f} {dr * 100:6.2f}% "
              f"{rn:5d} {on:5d}{'  FAIL' if bad else ''}")
    worst = max(rows)[0] if rows else 0.0
    print(f"compared {len(rows)} nets ({len(unwired)} without wires in both), largest relative difference {worst * 100:.3f}%")
    if args.same_body:
        first = same_body(args.reference, args.other)
        if first is None:
            print("files equal line for line but for the *DATE line")
        else:
            print(f"files differ at line {first}")
            failures += 1
    if args.tolerance is not None or args.same_body:
        if failures:
            print(f"spef_compare: FAIL, {failures} nets or files differ or nets are missing")
            return 1
        print(f"spef_compare: PASS, every compared net within {(args.tolerance or 0) * 100:g}%"
              + (", files equal but for the date" if args.same_body else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
