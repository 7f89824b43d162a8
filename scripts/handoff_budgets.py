#!/usr/bin/env python3
# ==============================================================================
# handoff_budgets.py
# Port budgets of a stand-alone SDC against the notes
# ==============================================================================

import argparse
import re
import sys

# Budgets of the Integration Notes, section 6, as fractions of the clock's
# period: (port pattern, clock, functional fraction). Scan shift gives every
# port half a period of its clock. The two clock ports take no delay.
BUDGETS = [
    (r"in_.*",                        "clk",     0.40),
    (r"out_.*",                       "clk",     0.45),
    (r"s_axi_.*",                     "axi_clk", 0.50),
    (r"rst_n",                        "clk",     0.50),
    (r"axi_rst_n",                    "axi_clk", 0.50),
    (r"scan_(in|out)\[7\]",           "axi_clk", 0.50),
    (r"scan_(in|out)\[[0-6]\]",       "clk",     0.50),
    (r"scan_en|test_mode",            "clk",     0.50),
]
CLOCK_PORTS = {"clk", "axi_clk"}
SHIFT_FRACTION = 0.50
TOLERANCE_NS = 0.0001

PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*[;,]")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s+\[get_ports \{(\S+)\}\]")
DIVIDED = re.compile(r"^create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_ports \{(\S+)\}\]\s+"
                     r"-divide_by\s+(\d+)\s")
DELAY = re.compile(r"^set_(input|output)_delay\s+([-0-9.]+)\s+(.*)$")


def fail(text):
    sys.exit(f"handoff_budgets: FAIL, {text}")


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

def netlist_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"^\s*(wire|reg|assign)\b", line) or re.match(r"^\s*sky130_", line):
                break
            match = PORT.match(line)
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        fail(f"no port read from {path}")
    return ports


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

def constraints(path):
    periods = {}
    sources = {}
    delays = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.strip()
            if line.startswith("create_"):
                match = CLOCK.match(line)
                divided = DIVIDED.match(line)
                if match:
                    periods[match.group(1)] = float(match.group(2))
                    sources[match.group(3)] = match.group(1)
                elif divided and divided.group(2) in sources:
                    periods[divided.group(1)] = int(divided.group(3)) * periods[sources[divided.group(2)]]
                else:
                    fail(f"unparsed clock at line {number} of {path}: '{line[:120]}'")
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line)
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
            side = re.search(r"\s-(max|min)\s", line + " ")
            if not (match and clock and ports and side) or "-reference_pin" not in line:
                fail(f"unparsed line {number} of {path}: '{line[:120]}'")
            for port in ports.group(1).split():
                key = (port, side.group(1))
                if key in delays:
                    fail(f"{port} has a second -{side.group(1)} delay at line {number}")
                delays[key] = (match.group(1), float(match.group(2)), clock.group(1))
    for clock in CLOCK_PORTS:
        if clock not in periods:
            fail(f"no clock {clock} in {path}")
    return periods, delays


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("sdc")
    arguments = parser.parse_args()

    ports = netlist_ports(arguments.netlist)
    periods, delays = constraints(arguments.sdc)
    faults = []
    checked = 0
    for port, direction in sorted(ports.items()):
        if port in CLOCK_PORTS:
            continue
        rule = next((rule for rule in BUDGETS if re.fullmatch(rule[0], port)), None)
        if rule is None:
            faults.append(f"{port}: no budget in the notes")
            continue
        _, clock, fraction = rule
        if arguments.mode == "shift":
            fraction = SHIFT_FRACTION
        expected = {"max": fraction * periods[clock], "min": 0.0}
        for side, value in expected.items():
            found = delays.get((port, side))
            if found is None:
                faults.append(f"{port}: no -{side} {direction} delay")
            elif found[0] != direction or found[2] != clock or abs(found[1] - value) > TOLERANCE_NS:
                faults.append(f"{port}: -{side} {found[0]} delay {found[1]:.4f} ns on {found[2]}, "
                              f"expected {direction} {value:.4f} ns on {clock}")
            checked += 1
    for port, side in delays:
        if port not in ports or port in CLOCK_PORTS:
            faults.append(f"{port}: a -{side} delay on no data port of the netlist")

    for fault in faults[:20]:
        print(f"handoff_budgets: {fault}")
    if faults:
        fail(f"{len(faults)} of {checked} port delays of {arguments.sdc} differ from the notes' budgets")
    print(f"handoff_budgets: {checked} port delays of {arguments.sdc} ({arguments.mode}) equal the notes' "
          f"budgets at clk {periods['clk']:.4f} ns and axi_clk {periods['axi_clk']:.4f} ns")


if __name__ == "__main__":
    main()
