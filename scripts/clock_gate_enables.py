#!/usr/bin/env python3
# ==============================================================================
# clock_gate_enables.py
# Test enables of a netlist's clock gates against the synthesis
# ==============================================================================
"""Compares the test enable (SCE) of every clock gate of a routed netlist with
that of the same gate in the synthesized netlist.

    clock_gate_enables.py SYNTH_NETLIST ROUTED_NETLIST

The sign-off's equivalence checks hold scan_en low, so they cannot see a
gate's test enable. Each SCE is traced back through buffers and inverters to
a port, a tie or a constant, and classed as the port with its polarity or as
a constant level. A copy of a gate (NAME_copyN) must have the class of NAME
in the synthesized netlist, every gate of the synthesis must still stand, and
no gate may be new but a copy. Exits 1 on a difference and 2 on a netlist
that cannot be read.
"""

import re
import sys

from scan_shift import Netlist, NetlistError

GATE = re.compile(r"__s?dlclkp_\d+$")
PASS_CELL = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|clkdlybuf\w*)_\d+$")
INVERT_CELL = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO")
COPY = re.compile(r"_copy\d+$")


def drivers_of(netlist):
    drivers = {}
    for instance, pins in netlist.pins.items():
        for pin in OUTPUTS:
            bits = pins.get(pin)
            if bits and len(bits) == 1:
                drivers[netlist.root(bits[0])] = (instance, pin)
    return drivers


def source_of(netlist, drivers, net):
    """Class of a net's source: a port with its polarity, or a level."""
    inverted = False
    for _ in range(64):
        if net.startswith("'"):
            level = net[1:]
            if level not in "01":
                return f"unknown {net}"
            return f"level {int(level) ^ inverted}"
        if net in netlist.ports:
            return f"{'~' if inverted else ''}{net}"
        if net not in drivers:
            return f"undriven {net}"
        instance, pin = drivers[net]
        cell = netlist.cells[instance]
        if cell.endswith("__conb_1"):
            return f"level {int(pin == 'HI') ^ inverted}"
        if PASS_CELL.search(cell) or INVERT_CELL.search(cell):
            inverted ^= bool(INVERT_CELL.search(cell))
            net = netlist.net(instance, "A")
            if net is None:
                return f"open input of {instance}"
            continue
        return f"cell {cell.split('__')[-1]}"
    return "chain of over 64 buffers"


def enables(path):
    netlist = Netlist(path, "nleq")
    drivers = drivers_of(netlist)
    found = {}
    for instance, cell in netlist.cells.items():
        if not GATE.search(cell):
            continue
        net = netlist.net(instance, "SCE")
        found[instance] = source_of(netlist, drivers, net) if net else "unconnected"
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        synth, routed = enables(sys.argv[1]), enables(sys.argv[2])
    except (OSError, NetlistError) as error:
        print(f"clock_gate_enables: FAIL, {error}")
        return 2
    if not synth:
        print(f"clock_gate_enables: FAIL, no clock gate in {sys.argv[1]}")
        return 2

    faults = []
    copies = 0
    for gate, source in sorted(routed.items()):
        original = COPY.sub("", gate)
        copies += original != gate
        if original not in synth:
            faults.append(f"{gate}: no gate {original} in the synthesis")
        elif source != synth[original]:
            faults.append(f"{gate}: test enable from {source}, the synthesis's {original} from {synth[original]}")
    for gate in sorted(set(synth) - set(routed)):
        faults.append(f"{gate}: gate of the synthesis missing from the routed netlist")

    classes = {}
    for source in routed.values():
        classes[source] = classes.get(source, 0) + 1
    print(f"clock_gate_enables: {len(routed)} gates ({len(routed) - copies} of the synthesis's {len(synth)}, "
          f"{copies} copies); test enables: " + ", ".join(f"{count} from {source}" for source, count in sorted(classes.items())))
    for fault in faults[:20]:
        print(f"MISS  {fault}")
    if faults:
        print(f"clock_gate_enables: FAIL, {len(faults)} gates differ from the synthesis")
        return 1
    print("clock_gate_enables: PASS, every gate's test enable has its synthesized gate's source")
    return 0


if __name__ == "__main__":
    sys.exit(main())
