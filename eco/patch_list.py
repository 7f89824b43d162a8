#!/usr/bin/env python3
# ==============================================================================
# patch_list.py
# Change list of the functional ECO from two netlists
# ==============================================================================
"""Compare the synthesized netlists of the start RTL and the changed RTL, and
write the cells and connections that the changed SRAM wrappers add.

Each wrapper of the changed RTL adds one register and one gate in front of its
macro clock gate's GATE pin. The change list names both as synthesis named them
and gives every connection in terms of the start netlist: a net on a pin that
the start already has, the clock, or a net between the new cells. Any other shape
of difference is refused, since the patch script knows only this one."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for master, name, body in INSTANCE.findall(text):
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(body)})
    if not cells:
        raise SystemExit(f"patch_list: no cells read from {path}")
    return cells


def drivers(cells):
    table = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                table[net] = (name, pin)
    return table


def fail(message):
    print(f"patch_list: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="netlist synthesized from the start RTL")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = read_netlist(arguments.start)
    changed = read_netlist(arguments.changed)
    start_drivers = drivers(start)
    changed_drivers = drivers(changed)

    registers = sorted(name for name, (master, _) in changed.items()
                       if "$_" in name and "__df" in master and name not in start)
    removed = sorted(name for name, (master, _) in start.items() if "$_" in name and name not in changed)
    if removed:
        fail(f"registers of the start are gone: {' '.join(removed)}")
    if not registers:
        fail("the changed netlist adds no register")

    lines = []
    for register in registers:
        wrapper = register.rsplit(".", 1)[0]
        gate_cell = f"{wrapper}.u_gate_macro.u_cell"
        if gate_cell not in start or gate_cell not in changed:
            fail(f"{register}: no macro clock gate {gate_cell} in both netlists")
        master, pins = changed[register]
        if set(pins) != {"CLK", "D", "Q", "SET_B"} or pins["CLK"] != "clk":
            fail(f"{register}: expected a flop set low on clk, found {master} {pins}")

        # The gate in front of the clock gate's enable
        gate_net = changed[gate_cell][1]["GATE"]
        if gate_net not in changed_drivers:
            fail(f"{gate_cell}/GATE has no driver")
        gate, gate_pin = changed_drivers[gate_net]
        gate_master, gate_pins = changed[gate]
        inputs = {pin: net for pin, net in gate_pins.items() if pin not in OUTPUTS}
        if sorted(inputs.values()) != sorted([pins["Q"], pins["D"]]):
            fail(f"{gate}: expected a new gate of {register} Q and D, found {gate_master} {gate_pins}")

        # The register's D is the start's enable, so that net keeps its driver.
        enable = pins["D"]
        start_gate_net = start[gate_cell][1]["GATE"]
        start_driver = start[start_drivers[start_gate_net][0]]
        changed_driver = changed[changed_drivers[enable][0]]
        if start_driver[0] != changed_driver[0] or \
                {p: n for p, n in start_driver[1].items() if p not in OUTPUTS} != \
                {p: n for p, n in changed_driver[1].items() if p not in OUTPUTS}:
            fail(f"{register}: D is not the start's enable of {gate_cell}")

        # The set comes from a net that a start register also has on its set or reset.
        peers = sorted(name for name, (_, other) in changed.items()
                       if name in start and name != register and "$_" in name
                       and pins["SET_B"] in (other.get("SET_B"), other.get("RESET_B")))
        if not peers:
            fail(f"{register}: no start register shares its set net {pins['SET_B']}")
        peer = peers[0]
        peer_pin = "SET_B" if changed[peer][1].get("SET_B") == pins["SET_B"] else "RESET_B"

        # Synthesis numbers gates afresh, so a number that the start already uses
        # is kept under the wrapper's name.
        if gate in start:
            gate = f"{wrapper}.{gate}"

        lines.append(f"register {{{register}}} {master} {{{gate_cell}}} {{{peer}}} {peer_pin}")
        gate_inputs = " ".join(f"{pin} {'q' if net == pins['Q'] else 'enable'}" for pin, net in sorted(inputs.items()))
        lines.append(f"gate {{{gate}}} {gate_master} {gate_pin} {{{register}}} {gate_inputs}")

    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by eco/patch_list.py from {arguments.start} and {arguments.changed}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"patch_list: {len(registers)} registers and {len(registers)} gates in {arguments.out}")


if __name__ == "__main__":
    main()
