#!/usr/bin/env python3
# ==============================================================================
# scan_exit_set_lost.py
# Netlist with the scan_en set of scan_seen cut
# ==============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Netlist, NetlistError  # noqa: E402

MAX_INPUTS = 16
MAX_GATES  = 400


# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|[{}]')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


# Top-level groups of a Liberty body as (kind, name, body), and the
# attributes that stand outside them. The body ends at the brace that closes
# it or at the end of the text.
def groups(text):
    found = []
    outside = []
    depth = 0
    last = 0
    for match in GROUP.finditer(text):
        if depth == 0:
            outside.append(text[last:match.start()])
        if match.group(1):
            if depth == 0:
                kind, name, start = match.group(1), match.group(2).strip().strip('"'), match.end()
            depth += 1
        elif match.group(0) == "{":
            depth += 1
        elif depth == 0:
            break
        else:
            depth -= 1
            if depth == 0:
                found.append((kind, name, text[start:match.start()]))
                last = match.end()
    else:
        outside.append(text[last:])
    attributes = {key: value.strip('"') for key, value in ATTRIBUTE.findall("".join(outside))}
    return found, attributes


class Cell:
    def __init__(self, body):
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.sequential = False
        children, _ = groups(body)
        for kind, name, text in children:
            if kind == "pin":
                _, attributes = groups(text)
                if attributes.get("direction") == "output":
                    self.outputs[name] = None if "three_state" in attributes else attributes.get("function")
                elif attributes.get("direction") == "input":
                    self.inputs.append(name)
            elif kind == "ff":
                _, attributes = groups(text)
                self.state = [variable.strip().strip('"') for variable in name.split(",")] + [attributes]
                self.sequential = True
            elif kind in ("latch", "statetable"):
                self.sequential = True


def read_liberty(path, wanted):
    text = re.sub(r"/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
    library = re.search(r"\blibrary\s*\([^()]*\)\s*\{", text)
    if library is None:
        raise NetlistError(f"no library group in {path}")
    cells = {}
    for kind, name, body in groups(text[library.end():])[0]:
        if kind == "cell" and name in wanted:
            cells[name] = Cell(body)
    return cells


# ------------------------------------------------------------------------------
# Boolean functions as truth tables
# ------------------------------------------------------------------------------

# A function of n inputs is an integer of 2**n bits, bit k holding its value
# for the input values given by the bits of k.
class Tables:
    def __init__(self, count):
        self.rows = 1 << count
        self.ones = (1 << self.rows) - 1
        self.inputs = []
        for index in range(count):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, self.rows, 2 << index):
                pattern |= block << start
            self.inputs.append(pattern)

    def restrict(self, table, index, value):
        mask = self.inputs[index]
        shift = 1 << index
        if value:
            high = table & mask
            return high | (high >> shift)
        low = table & ~mask & self.ones
        return low | (low << shift)

    def depends(self, table, index):
        return self.restrict(table, index, 0) != self.restrict(table, index, 1)


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[()!'&*|+])")
NAME           = re.compile(r"[A-Za-z_]\w*")


# Liberty functions with ! or ' for NOT, & * or a space for AND and | or + for
# OR. The kit writes XOR out in these, so ^ is refused.
def evaluate(function, values, ones):
    tokens = []
    position = 0
    while function[position:].strip():
        match = FUNCTION_TOKEN.match(function, position)
        if match is None:
            raise NetlistError(f"cannot read the function '{function}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def factor():
        token = take()
        if token == "!":
            return ~factor() & ones
        if token == "(":
            value = either()
            if take() != ")":
                raise NetlistError(f"unbalanced function '{function}'")
        elif token in ("0", "1"):
            value = ones if token == "1" else 0
        elif token is not None and NAME.fullmatch(token):
            if token not in values:
                raise NetlistError(f"function '{function}' names {token}, which is not connected")
            value = values[token]
        else:
            raise NetlistError(f"cannot read the function '{function}'")
        while tokens[index] == "'":
            take()
            value = ~value & ones
        return value

    def both():
        value = factor()
        while tokens[index] in ("&", "*", "!", "(", "0", "1") or \
                (tokens[index] is not None and NAME.fullmatch(tokens[index])):
            if tokens[index] in ("&", "*"):
                take()
            value &= factor()
        return value

    def either():
        value = both()
        while tokens[index] in ("|", "+"):
            take()
            value |= both()
        return value

    result = either()
    if tokens[index] is not None:
        raise NetlistError(f"cannot read the function '{function}'")
    return result


# ------------------------------------------------------------------------------
# Next state cone
# ------------------------------------------------------------------------------

class Cone:
    def __init__(self, netlist, cells, register, inputs=None):
        self.netlist = netlist
        self.cells = cells
        self.register = register
        self.drivers = {}
        self.loads = {}
        for instance, cell_name in netlist.cells.items():
            cell = cells.get(cell_name)
            for pin, bits in netlist.pins[instance].items():
                if len(bits) != 1:
                    continue
                net = netlist.root(bits[0])
                if cell is not None and pin in cell.outputs:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.ports = set()
        for port in netlist.ports:
            bounds = netlist.ranges.get(port)
            if bounds is None:
                self.ports.add(netlist.root(port))
            else:
                low, high = sorted(bounds)
                self.ports |= {netlist.root(f"{port}[{index}]") for index in range(low, high + 1)}

        cell = cells[netlist.cells[register]]
        *self.state_names, attributes = cell.state
        self.next_state = attributes.get("next_state")
        if self.next_state is None:
            raise NetlistError(f"{register} has no next state in the Liberty file")
        for key in ("clear", "preset"):
            if key in attributes:
                raise NetlistError(f"{register} is a {netlist.cells[register]}, whose {key} the case does not follow")
        self.register_outputs = cell.outputs

        # Input 0 is the register's own state
        self.inputs = list(inputs or [f"{register} state"])
        self.gates = []
        self.nets = {}
        self.root_pins = [pin for pin in cell.inputs if re.search(rf"\b{pin}\b", self.next_state)]
        for pin in self.root_pins:
            self.collect(self.pin_net(register, pin))

    def pin_net(self, instance, pin):
        bits = self.netlist.pins[instance].get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"pin {pin} of {instance} is not one connected bit")
        return self.netlist.root(bits[0])

    def collect(self, start):
        stack = [start]
        while stack:
            net = stack.pop()
            if net in self.nets:
                continue
            if net.startswith("'"):
                self.nets[net] = ("constant", net == "'1")
                continue
            driver = self.drivers.get(net)
            if driver is not None and driver[0] == self.register:
                self.nets[net] = ("state", self.inverted(driver[1]))
                continue
            cell = self.cells.get(self.netlist.cells[driver[0]]) if driver else None
            if cell is None or cell.sequential or cell.outputs.get(driver[1]) is None:
                if net not in self.inputs[1:]:
                    self.inputs.append(net)
                if len(self.inputs) > MAX_INPUTS:
                    raise NetlistError(f"the next state of {self.register} has more than {MAX_INPUTS} inputs")
                self.nets[net] = ("input", self.inputs.index(net, 1))
                continue
            self.nets[net] = ("gate", driver)
            if driver[0] not in self.gates:
                self.gates.append(driver[0])
            if len(self.gates) > MAX_GATES:
                raise NetlistError(f"the next state of {self.register} holds more than {MAX_GATES} gates")
            for pin in cell.inputs:
                if re.search(rf"\b{pin}\b", cell.outputs[driver[1]]):
                    stack.append(self.pin_net(driver[0], pin))

    def inverted(self, pin):
        function = (self.register_outputs.get(pin) or "").replace(" ", "")
        state, *others = self.state_names
        if function == state:
            return False
        if function in ["!" + state, state + "'", *others]:
            return True
        raise NetlistError(f"pin {pin} of {self.register} does not give its state")

    # Truth tables of the cone's nets and of the next state, with the pins
    # in ties held at their values
    def tables(self, ties=None):
        ties = ties or {}
        tables = Tables(len(self.inputs))
        values = {}
        for net, (kind, detail) in self.nets.items():
            if kind == "constant":
                values[net] = tables.ones if detail else 0
            elif kind == "state":
                values[net] = tables.inputs[0] ^ (tables.ones if detail else 0)
            elif kind == "input":
                values[net] = tables.inputs[detail]

        def pin_values(instance, function):
            pins = {}
            for pin in self.cells[self.netlist.cells[instance]].inputs:
                if not re.search(rf"\b{pin}\b", function):
                    continue
                if (instance, pin) in ties:
                    pins[pin] = tables.ones if ties[(instance, pin)] else 0
                elif self.pin_net(instance, pin) in values:
                    pins[pin] = values[self.pin_net(instance, pin)]
                else:
                    return None
            return pins

        pending = [net for net, (kind, _) in self.nets.items() if kind == "gate"]
        while pending:
            waiting = []
            for net in pending:
                instance, output = self.nets[net][1]
                function = self.cells[self.netlist.cells[instance]].outputs[output]
                pins = pin_values(instance, function)
                if pins is None:
                    waiting.append(net)
                else:
                    values[net] = evaluate(function, pins, tables.ones)
            if len(waiting) == len(pending):
                raise NetlistError(f"the next state of {self.register} runs through a combinational loop")
            pending = waiting
        pins = pin_values(self.register, self.next_state)
        pins[self.state_names[0]] = tables.inputs[0]
        return tables, values, evaluate(self.next_state, pins, tables.ones)


# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
# Set term
# ------------------------------------------------------------------------------

def find_register(netlist, cells, name):
    found = []
    for instance, cell_name in netlist.cells.items():
        cell = cells.get(cell_name)
        if cell is None or cell.state is None:
            continue
        outputs = {netlist.net(instance, pin) for pin in cell.outputs}
        if re.match(re.escape(name) + r"(\$|_reg\b|$)", instance) or name in outputs:
            found.append(instance)
    if not found:
        raise NetlistError(f"no {name} register in the netlist")
    if len(found) > 1:
        raise NetlistError(f"{len(found)} registers match {name}: {', '.join(found[:4])}")
    return found[0]


# The set term is where a net that carries scan_en alone, through buffers and
# inverters, meets another term. Each such pin is tied to the value that
# scan_en low gives it.
def find_cut(netlist, cone):
    scan_enable = netlist.root("scan_en")
    if netlist.ports.get("scan_en") != "input":
        raise NetlistError("no input port scan_en")
    if scan_enable not in cone.inputs:
        raise NetlistError(f"scan_en does not reach the next state of {cone.register}")
    index = cone.inputs.index(scan_enable)
    tables, values, next_state = cone.tables()
    if tables.restrict(next_state, index, 1) != tables.ones:
        raise NetlistError(f"scan_en high does not set {cone.register} whatever its other inputs")

    def pure(net):
        value = values.get(net)
        if value == tables.inputs[index]:
            return 0
        if value == ~tables.inputs[index] & tables.ones:
            return 1
        return None

    ties = {}
    for instance in cone.gates:
        cell = cone.cells[netlist.cells[instance]]
        outputs = [net for pin in cell.outputs if (net := netlist.net(instance, pin)) in cone.nets]
        if all(pure(net) is not None for net in outputs):
            continue
        for pin in cell.inputs:
            net = netlist.net(instance, pin)
            if net in cone.nets and pure(net) is not None:
                ties[(instance, pin)] = pure(net)
    for pin in cone.root_pins:
        net = cone.pin_net(cone.register, pin)
        if pure(net) is not None:
            ties[(cone.register, pin)] = pure(net)
    if not ties:
        raise NetlistError(f"no net of the next state of {cone.register} carries scan_en alone")
    return index, tables, values, next_state, ties


# The cut must leave the next state of scan_en low in every case, never set
# the register from clear, and change no net that leaves the cone.
def check_cut(cone, index, tables, before, after, label):
    values, next_state = before
    cut_values, cut_next_state = after
    if tables.depends(cut_next_state, index):
        raise NetlistError(f"{label}: the next state still depends on scan_en")
    if cut_next_state != tables.restrict(next_state, index, 0):
        raise NetlistError(f"{label}: the next state differs from that of scan_en low")
    if tables.restrict(cut_next_state, 0, 0) != 0:
        raise NetlistError(f"{label}: the register still sets from clear")
    inside = set(cone.gates) | {cone.register}
    for net, (kind, _) in cone.nets.items():
        if kind == "constant" or net in values and cut_values.get(net) == values[net]:
            continue
        outside = [instance for instance, _ in cone.loads.get(net, []) if instance not in inside]
        if outside or net in cone.ports:
            place = outside[0] if outside else "a port"
            raise NetlistError(f"{label}: the cut changes {net}, which leaves the next state at {place}")


# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------

CONNECTION = r"\.{pin}\s*\(\s*((?:\\\S+\s+|[^()\\\s]+\s*)*)\)"


def tie_pins(text, netlist, ties):
    edits = []
    for instance in sorted({instance for instance, _ in ties}):
        token = re.escape("\\" + instance) + r"\s" if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) \
            else r"(?<![\w$\\])" + re.escape(instance) + r"(?![\w$])"
        head = list(re.finditer(rf"\b{re.escape(netlist.cells[instance])}\s+{token}\s*\(", text))
        if len(head) != 1:
            raise NetlistError(f"{len(head)} instances {instance} in the netlist text")
        end = text.find(");", head[0].end())
        body = text[head[0].end():end]
        for pin in sorted(pin for name, pin in ties if name == instance):
            value = ties[(instance, pin)]
            body, count = re.subn(CONNECTION.format(pin=re.escape(pin)), f".{pin}(1'b{value})", body)
            if count != 1:
                raise NetlistError(f"{count} connections of pin {pin} on {instance}")
        edits.append((head[0].end(), end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    return text


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Cut the scan_en set of one scan_seen register.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty file of the cell library")
    parser.add_argument("--register", required=True, help="register name, such as g_burst_bank[0].u_bank.scan_seen")
    parser.add_argument("--top", default="nleq")
    arguments = parser.parse_args()

    label = pathlib.Path(arguments.output).name
    try:
        for path in (arguments.netlist, arguments.liberty):
            if not pathlib.Path(path).is_file():
                raise NetlistError(f"missing file {path}")
        netlist = Netlist(arguments.netlist, arguments.top)
        cells = read_liberty(arguments.liberty, set(netlist.cells.values()))
        register = find_register(netlist, cells, arguments.register)
        cone = Cone(netlist, cells, register)
        index, tables, values, next_state, ties = find_cut(netlist, cone)
        _, *after = cone.tables(ties)
        check_cut(cone, index, tables, (values, next_state), after, label)

        text = pathlib.Path(arguments.netlist).read_text()
        pathlib.Path(arguments.output).write_text(tie_pins(text, netlist, ties))

        # Cut read back from the file written
        written = Netlist(arguments.output, arguments.top)
        written_cone = Cone(written, cells, find_register(written, cells, arguments.register), cone.inputs)
        if written_cone.inputs != cone.inputs:
            raise NetlistError(f"{label}: the next state has other inputs after the cut")
        _, *read_back = written_cone.tables()
        check_cut(written_cone, index, tables, (values, next_state), read_back, label)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan_exit_set_lost: FAIL, {error}")
        return 1

    print(f"{label}: {register} ({netlist.cells[register]}), next state '{cone.next_state}' over "
          f"{len(cone.gates)} gates, inputs {', '.join(['its state', *cone.inputs[1:]])}")
    for (instance, pin), value in sorted(ties.items()):
        net = netlist.net(instance, pin)
        polarity = "scan_en" if value == 0 else "inverted scan_en"
        print(f"{label}: {instance} ({netlist.cells[instance]}) pin {pin} tied to 1'b{value}, "
              f"was {net} ({polarity})")
    print(f"{label}: scan_en no longer sets {register}; its next state is that of scan_en low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
