#!/usr/bin/env python3
# ==============================================================================
# timing_model.py
# Derates and reset checks of a written timing model
# ==============================================================================
"""Finish one Liberty model of the block for the chip.

The model writer derates the setup, hold, pulse width and period arcs, but
writes the clock-to-output and clock tree arcs from underated delays. Those
arcs are scaled here by the derates of the constraints: early by the early
factor, late by the late factor. The writer puts the early arc of each pair in
the group that carries an sdf_cond.

The reset ports are bounded by set_max_delay -ignore_clock_latency, so the
checks of each are taken from a model of the same session written with ideal
clocks, which holds no internal clock latency.
"""

import argparse
import re
import sys


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

def read_constraints(path):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    derates = {}
    reset_ports = set()
    for line in text.split("\n"):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "set_timing_derate":
            if "get_lib_cells" in line or "get_cells" in line or "get_nets" in line:
                continue
            flags = [word for word in words[1:-1]]
            value = float(words[-1])
            types = [flag for flag in flags if flag in ("-cell_delay", "-net_delay", "-cell_check")]
            if "-cell_check" in types:
                raise ModelError("a global cell check derate is not modeled: " + line.strip())
            for edge in ("-early", "-late"):
                if edge in flags:
                    for kind in types or ["-cell_delay", "-net_delay"]:
                        key = (edge[1:], kind[1:])
                        if key in derates and derates[key] != value:
                            raise ModelError("two %s %s derates: %s" % (key + (line.strip(),)))
                        derates[key] = value
        if words[0] == "set_max_delay" and "-ignore_clock_latency" in words:
            origin = re.search(r"-from\s+(.*)\s+[-0-9.]+\s*$", line)
            if not origin or "get_ports" not in origin.group(1):
                raise ModelError("unread reset budget: " + line.strip())
            reset_ports.update(re.findall(r"get_ports\s+\{([^}]*)\}", origin.group(1)))
    factors = {}
    for edge in ("early", "late"):
        cell = derates.get((edge, "cell_delay"))
        net = derates.get((edge, "net_delay"))
        if cell is None or net is None:
            raise ModelError("no global %s derate for cells and nets in %s" % (edge, path))
        if cell != net:
            raise ModelError("%s derate of cells (%g) and nets (%g) differ" % (edge, cell, net))
        factors[edge] = cell
    if not reset_ports:
        raise ModelError("no set_max_delay -ignore_clock_latency from a port in " + path)
    return factors, sorted(reset_ports)


# ------------------------------------------------------------------------------
# Liberty groups
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, header, parent):
        self.header = header
        self.parent = parent
        self.items = []

    def kind(self):
        return self.header.strip().split("(")[0].strip()

    def name(self):
        found = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", self.header)
        return found.group(1) if found else ""

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                found = re.match(r"\s*%s\s*:\s*(.*?)\s*;\s*$" % re.escape(key), item)
                if found:
                    return found.group(1).strip('"')
        return None

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind() == kind)]

    def lines(self):
        out = [self.header]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        out.append(self.closing)
        return out


def parse(path):
    with open(path) as source:
        lines = source.read().split("\n")
    top = Group("", None)
    top.closing = None
    current = top
    preamble = []
    trailer = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        opens = line.count("{")
        closes = line.count("}")
        if opens and closes:
            raise ModelError("%s:%d: unread line %r" % (path, number, line))
        if opens == 1:
            group = Group(line, current)
            current.items.append(group)
            current = group
        elif opens > 1:
            raise ModelError("%s:%d: unread line %r" % (path, number, line))
        elif closes == 1:
            if current is top:
                raise ModelError("%s:%d: unbalanced braces" % (path, number))
            current.closing = line
            current = current.parent
        elif closes > 1:
            raise ModelError("%s:%d: unread line %r" % (path, number, line))
        elif current is top:
            (trailer if top.items else preamble).append(line)
        else:
            current.items.append(line)
    if current is not top:
        raise ModelError("%s: unbalanced braces at the end" % path)
    libraries = top.groups("library")
    if len(libraries) != 1:
        raise ModelError("%s holds %d libraries" % (path, len(libraries)))
    return preamble, libraries[0], trailer


def pins(library):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise ModelError("the model holds %d cells" % len(cells))
    found = {}

    def walk(group):
        for child in group.groups():
            if child.kind() == "pin":
                found[child.name()] = child
            elif child.kind() == "bus":
                walk(child)
    walk(cells[0])
    return found


# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

def scale_table(table, factor):
    scaled = []
    for item in table.items:
        if isinstance(item, Group):
            raise ModelError("unread group in a delay table: " + item.header.strip())
        if "values" not in item and not item.strip().startswith('"'):
            scaled.append(item)
            continue

        def multiply(match):
            return "%.5f" % (float(match.group(0)) * factor)
        scaled.append(re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", multiply, item))
    table.items = scaled


def derate_pin(pin, factors, counts):
    arcs = {}
    for timing in pin.groups("timing"):
        kind = timing.attribute("timing_type") or "combinational"
        if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling", "recovery_rising",
                    "removal_rising", "min_pulse_width", "minimum_period"):
            counts["checks"] += 1
            continue
        if kind in ("rising_edge", "falling_edge"):
            edge = "early" if timing.attribute("sdf_cond") is not None else "late"
            arcs.setdefault((timing.attribute("related_pin"), kind), []).append(edge)
        elif kind == "min_clock_tree_path":
            edge = "early"
        elif kind == "max_clock_tree_path":
            edge = "late"
        else:
            raise ModelError("pin %s has a %s arc, which is not modeled" % (pin.name(), kind))
        for table in timing.groups():
            if table.kind() in ("cell_rise", "cell_fall"):
                scale_table(table, factors[edge])
            elif table.kind() not in ("rise_transition", "fall_transition"):
                raise ModelError("pin %s has an unread table %s" % (pin.name(), table.kind()))
        counts[edge] += 1
    for (related, kind), edges in arcs.items():
        if sorted(edges) != ["early", "late"]:
            raise ModelError("pin %s from %s has %s arcs %s, not one early and one late"
                             % (pin.name(), related, kind, edges))


# ------------------------------------------------------------------------------
# Reset checks
# ------------------------------------------------------------------------------

def replace_resets(library, ideal_libraries, reset_ports, counts):
    model_pins = pins(library)
    taken = {group.name() for group in library.groups("lu_table_template")}
    added = []
    if sorted(ideal_libraries) != reset_ports:
        raise ModelError("ideal clock models of %s, reset budgets on %s" % (sorted(ideal_libraries), reset_ports))
    for port in reset_ports:
        ideal_library = ideal_libraries[port]
        ideal_pins = pins(ideal_library)
        templates = {group.name(): group for group in ideal_library.groups("lu_table_template")}
        renamed = {}
        if port not in model_pins or port not in ideal_pins:
            raise ModelError("reset port %s is not a pin of both models" % port)
        pin = model_pins[port]
        checks = ideal_pins[port].groups("timing")
        kinds = sorted(timing.attribute("timing_type") for timing in checks)
        if not checks or any(kind not in ("setup_rising", "recovery_rising") for kind in kinds):
            raise ModelError("reset port %s has the ideal clock arcs %s" % (port, kinds))
        if sorted(timing.attribute("timing_type") for timing in pin.groups("timing")) != kinds:
            raise ModelError("reset port %s has other arcs in the two models" % port)
        pin.items = [item for item in pin.items if not (isinstance(item, Group) and item.kind() == "timing")]
        for timing in checks:
            for table in timing.groups():
                template = table.name()
                if template == "scalar":
                    continue
                if template not in templates:
                    raise ModelError("reset port %s uses the unknown template %s" % (port, template))
                if template not in renamed:
                    renamed[template] = "%s_%s" % (port, template)
                    if renamed[template] in taken:
                        raise ModelError("template name %s is taken" % renamed[template])
                    taken.add(renamed[template])
                    group = templates[template]
                    group.header = group.header.replace("(%s)" % template, "(%s)" % renamed[template])
                    added.append(group)
                table.header = table.header.replace("(%s)" % template, "(%s)" % renamed[template])
            pin.items.append(timing)
            counts["resets"] += 1
    position = max(index for index, item in enumerate(library.items)
                   if isinstance(item, Group) and item.kind() == "lu_table_template")
    library.items[position + 1:position + 1] = added


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    parser.add_argument("--ideal", required=True, action="append", metavar="PORT=MODEL",
                        help="model of the same session with ideal clocks for one reset port")
    parser.add_argument("model", help="model as written")
    parser.add_argument("output", help="finished model")
    arguments = parser.parse_args()
    try:
        factors, reset_ports = read_constraints(arguments.sdc)
        preamble, library, trailer = parse(arguments.model)
        ideal_libraries = {}
        for entry in arguments.ideal:
            port, _, path = entry.partition("=")
            if not path:
                raise ModelError("--ideal wants PORT=MODEL, not " + entry)
            ideal_libraries[port] = parse(path)[1]
        counts = {"early": 0, "late": 0, "checks": 0, "resets": 0}
        for pin in pins(library).values():
            derate_pin(pin, factors, counts)
        if counts["early"] == 0 or counts["late"] == 0:
            raise ModelError("no clock-to-output or clock tree arc found")
        replace_resets(library, ideal_libraries, reset_ports, counts)
        note = ("  /* Clock-to-output and clock tree arcs derated by %g early and %g late. "
                "Checks of %s taken with no clock latency. */" % (factors["early"], factors["late"],
                                                                  " and ".join(reset_ports)))
        text = library.lines()
        text.insert(1, note)
        with open(arguments.output, "w") as output:
            output.write("\n".join(preamble + text + trailer))
    except (ModelError, ValueError, OSError) as error:
        print("timing_model: FAIL, %s" % error)
        return 1
    print("timing_model: %s, %d early and %d late arcs derated by %g and %g, %d reset checks of %s, "
          "%d check arcs as written" % (arguments.output, counts["early"], counts["late"], factors["early"],
                                        factors["late"], counts["resets"], " ".join(reset_ports),
                                        counts["checks"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
