#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Workload power by group and by module
# ==============================================================================
"""Splits the sign-off power run's instance table by group and by module.

Groups follow the sign-off's own split: the clock network and the registers
are the instances that its clock report lists, macros are the SRAMs (with the
fixed power per macro that the limits add), and the rest is combinational.
Cells that synthesis or the layout named without a module path are given the
module of the first named cells that they drive, found breadth first through
other unnamed cells, or else of the first named cells that drive them.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "CLK_N"}
MACRO_OUTPUT = re.compile(r"^dout[01]$")
STATEMENT = re.compile(r"^(\S+) (\\\S+ |\S+) ?\((.*)\)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ORIGIN = re.compile(r"^(rebuffer|remap|load_slew|fanout|hold|input|output|max_cap|antbuf|antload|clkbuf|ANTENNA|DECAP|FILLER|TAP|PHY)")
DECLARATIONS = {"wire", "input", "output", "inout", "assign", "supply0", "supply1"}
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd|diode)_")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, expected 6")
            try:
                rows[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                fail(f"{path}:{number}: unreadable power '{fields[5]}'")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = {}
    clock_count = 0
    with open(path) as log:
        for line in log:
            words = line.split()
            if words[:1] == ["GROUP"]:
                if len(words) != 3 or words[1] not in ("clock", "sequential"):
                    fail(f"{path}: unreadable line '{line.strip()}'")
                groups[words[2].replace("\\", "")] = words[1]
            elif words[:1] == ["CLOCK"]:
                clock_count += 1
    if not groups or not clock_count:
        fail(f"{path}: no GROUP or CLOCK lines")
    return groups


def read_netlist(path):
    """Returns instance -> (cell, {pin: net}) from a flat structural netlist."""
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: unreadable statement '{statement[:80]}'")
        pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3))}
        if not pins and match.group(3).strip():
            fail(f"{path}: unreadable pins of {match.group(2)}")
        instances[clean(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def module_of(name):
    """Module path of a named instance, or None for a flat name."""
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0].startswith("g_kernel_bank"):
        return "kernel bank wrappers"
    if parts[0].startswith("g_burst_bank"):
        return "burst bank wrappers"
    return parts[0]


def attribute(instances):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            if pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin):
                drivers[net] = name
            else:
                loads[net].append(name)
    outputs = {name: [n for p, n in pins.items() if p in OUTPUT_PINS or MACRO_OUTPUT.match(p)]
               for name, (cell, pins) in instances.items()}
    inputs = {name: [n for p, n in pins.items() if not (p in OUTPUT_PINS or MACRO_OUTPUT.match(p))]
              for name, (cell, pins) in instances.items()}

    def search(start, step):
        seen, frontier = {start}, [start]
        while frontier:
            found = collections.Counter()
            following = []
            for name in frontier:
                for other in step(name):
                    if other in seen:
                        continue
                    seen.add(other)
                    module = module_of(other)
                    if module:
                        found[module] += 1
                    else:
                        following.append(other)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
        return None

    forward = lambda name: [l for net in outputs[name] for l in loads.get(net, [])]
    backward = lambda name: [drivers[net] for net in inputs[name] if net in drivers]
    modules = {}
    for name in instances:
        module = module_of(name)
        if module is None:
            module = search(name, forward) or search(name, backward) or "unattributed"
        modules[name] = module
    return modules


def hold_crossings(instances, table, second_domain):
    """Counts hold buffers by the domains of the registers before and after them."""
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin):
                drivers[net] = name
            else:
                loads[net].append(name)
    sequential = re.compile(r"__(s?dfx|s?dfr|s?dfs|sdf|edf|dl)|sky130_sram_")

    def domain(name):
        return "axi_clk" if name.split(".")[0] in second_domain else "clk"

    def walk(start, forward):
        seen, stack, found = {start}, [start], set()
        while stack and len(seen) < 400:
            cell, pins = instances[stack.pop()]
            for pin, net in pins.items():
                is_output = bool(pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin))
                if is_output != forward:
                    continue
                for other in (loads.get(net, []) if forward else [drivers.get(net)]):
                    if other is None or other in seen:
                        continue
                    seen.add(other)
                    if sequential.search(instances[other][0]):
                        found.add(domain(other))
                    else:
                        stack.append(other)
        return "+".join(sorted(found)) or "none"

    count, power = collections.Counter(), collections.Counter()
    for name in instances:
        if not name.startswith("hold"):
            continue
        key = f"{walk(name, False)} to {walk(name, True)}"
        count[key] += 1
        power[key] += table.get(name, ("", 0.0))[1] * 1e3
    return count, power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--groups", required=True, help="the sign-off's power/clocks.log")
    parser.add_argument("--netlist", required=True, help="the netlist that the power run read")
    parser.add_argument("--macro-mw", type=float, required=True, help="fixed power added to each macro")
    parser.add_argument("--total-mw", type=float, required=True, help="the run's power_mw, to check the sum")
    parser.add_argument("--second-domain", default="u_csr,u_axi_reset",
                        help="modules whose registers are on axi_clk, for the hold buffer table")
    args = parser.parse_args()

    table = read_table(args.power)
    groups = read_groups(args.groups)
    instances = read_netlist(args.netlist)
    missing = [name for name in table if name not in instances and not PHYSICAL.search(table[name][0])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, first {missing[:3]}")
    modules = attribute(instances)

    by_group = collections.Counter()
    by_module = collections.Counter()
    count_group = collections.Counter()
    count_module = collections.Counter()
    by_origin = collections.Counter()
    count_origin = collections.Counter()
    for name, (cell, watts) in table.items():
        milliwatts = watts * 1e3
        if cell.startswith("sky130_sram_"):
            group = module = "macros"
            milliwatts += args.macro_mw
        elif PHYSICAL.search(cell):
            group = "physical (decap, fill, taps, diodes)"
        else:
            group = {"clock": "clock network", "sequential": "registers"}.get(groups.get(name), "combinational")
        if group == "macros":
            pass
        elif group == "clock network" and module_of(name):
            module = modules[name] + " (clock gates)"
        elif group == "clock network":
            module = "clock tree buffers"
        elif group.startswith("physical"):
            module = "physical cells"
        else:
            module = modules.get(name, "unattributed")
        origin = ORIGIN.match(name)
        origin = origin.group(1) if origin else ("synthesis" if re.match(r"^_\d+_$", name) or module_of(name) else "other")
        by_origin[origin] += milliwatts
        count_origin[origin] += 1
        by_group[group] += milliwatts
        count_group[group] += 1
        by_module[module] += milliwatts
        count_module[module] += 1

    total = sum(by_group.values())
    if abs(total - args.total_mw) > 0.01:
        fail(f"the table sums to {total:.3f} mW, the run reported {args.total_mw:.3f} mW")

    print(f"{'Group':40s} {'Instances':>9s} {'mW':>8s} {'Share':>6s}")
    for group, milliwatts in by_group.most_common():
        print(f"{group:40s} {count_group[group]:9d} {milliwatts:8.2f} {100 * milliwatts / total:5.1f}%")
    print(f"{'total':40s} {sum(count_group.values()):9d} {total:8.2f}")
    print()
    print(f"{'Module':40s} {'Instances':>9s} {'mW':>8s} {'Share':>6s}")
    for module, milliwatts in by_module.most_common():
        print(f"{module:40s} {count_module[module]:9d} {milliwatts:8.2f} {100 * milliwatts / total:5.1f}%")
    print()
    print(f"{'Origin by instance name':40s} {'Instances':>9s} {'mW':>8s} {'Share':>6s}")
    for origin, milliwatts in by_origin.most_common():
        print(f"{origin:40s} {count_origin[origin]:9d} {milliwatts:8.2f} {100 * milliwatts / total:5.1f}%")
    print()
    count, power = hold_crossings(instances, table, set(args.second_domain.split(",")))
    print(f"{'Hold buffers, launch to capture domain':40s} {'Instances':>9s} {'uW':>8s}")
    for key, number in count.most_common():
        print(f"{key:40s} {number:9d} {power[key] * 1e3:8.2f}")


if __name__ == "__main__":
    main()
