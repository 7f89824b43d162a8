#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan chains traced, shifted and left in every order
# ==============================================================================

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"""
    \\\S+
  | [A-Za-z_][\w$]*
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
  | \d+
  | \S
""", re.X)

BUFFER   = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
AND_GATE = re.compile(r"__and2_\d+$")
SCAN     = re.compile(r"__se?df\w+_\d+$")
PLAIN    = re.compile(r"__e?df\w+_\d+$")
MACRO    = re.compile(r"^sky130_sram_")
ORDERS   = 6


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", lambda match: " " + "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = {match.group(1).lstrip("\\"): match for match in
                   re.finditer(r"\bmodule\s+(\S+?)\s*[(;#].*?\bendmodule\b", text, re.S)}
        if top not in modules:
            raise NetlistError(f"no module {top} in {path}")
        self.modules = set(modules)
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        module = modules[top]
        matches = list(TOKEN.finditer(text, module.start(), module.end()))
        self.tokens = [match.group(0) for match in matches]
        self.offsets = [match.start() for match in matches]
        self.text = text
        self.position = 0
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends early")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            line = self.text.count("\n", 0, self.offsets[self.position]) + 1
            raise NetlistError(f"expected '{expected}', found '{token}' on line {line}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        self.take("module")
        self.take()
        self.skip_statement()
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif keyword == "assign":
                self.assignment()
            elif keyword in ("parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"'{keyword}' in a netlist")
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name(self.take())
            self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                break
            self.position -= 1
            self.take(",")

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.alias.setdefault(target, source)

    def instance(self):
        cell = self.name(self.take())
        if cell in self.modules:
            raise NetlistError(f"hierarchical netlist: {cell} is defined in the file")
        if self.peek() == "#":
            self.take("#")
            self.balanced()
        name = self.name(self.take())
        if self.peek() == "[":
            raise NetlistError(f"instance array {name}")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"connection by order in {name}")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins

    def balanced(self):
        depth = 0
        while True:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth == 0:
                return

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    # Bits of an expression, most significant first; constants as 0, 1 or x.
    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        constant = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
        if constant:
            return self.constant(*constant.groups())
        if not re.match(r"[\\A-Za-z_]", token):
            raise NetlistError(f"unexpected '{token}' in a connection")
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    @staticmethod
    def constant(width, base, digits):
        digits = digits.replace("_", "").lower()
        if base.lower() == "b":
            bits = list(digits)
        elif base.lower() == "h" and not re.search(r"[xz?]", digits):
            bits = list(bin(int(digits, 16))[2:])
        elif base.lower() == "d":
            bits = list(bin(int(digits))[2:])
        else:
            raise NetlistError(f"constant {width}'{base}{digits}")
        width = int(width) if width else len(bits)
        bits = (["0"] * width + bits)[-width:]
        return ["'" + ("x" if bit in "xz?" else bit) for bit in bits]

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        return self.root(bits[0]) if len(bits) == 1 else None


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        for instance, cell in netlist.cells.items():
            for pin, bits in netlist.pins[instance].items():
                if len(bits) != 1:
                    continue
                net = netlist.root(bits[0])
                if (BUFFER.search(cell) or INVERTER.search(cell)) and pin in ("X", "Y"):
                    self.drivers[net] = instance
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.scan_flops = sorted(name for name, cell in netlist.cells.items() if SCAN.search(cell))
        self.plain_flops = sorted(name for name, cell in netlist.cells.items() if PLAIN.search(cell))
        self.macros = sorted(name for name, cell in netlist.cells.items() if MACRO.search(cell))
        self.outputs = {}
        for bit in self.bits("scan_out"):
            self.outputs.setdefault(netlist.root(bit), []).append(bit)

    def bits(self, name):
        bounds = self.netlist.ranges.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # SCD pins and scan_out ports that nets reach through buffers, inverters and
    # the scan_out gates.
    def sinks(self, starts):
        found = []
        stack = list(starts)
        seen = set()
        while stack:
            net, invert = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                found.append(("port", port, invert))
            for instance, pin in self.loads.get(net, []):
                cell = self.netlist.cells[instance]
                if pin == "A" and BUFFER.search(cell):
                    out = self.netlist.net(instance, "X")
                    if out is not None:
                        stack.append((out, invert))
                elif pin == "A" and INVERTER.search(cell):
                    out = self.netlist.net(instance, "Y")
                    if out is not None:
                        stack.append((out, not invert))
                elif pin in ("A", "B") and AND_GATE.search(cell):
                    # The gate that holds scan_out low in functional mode passes the
                    # chain while scan_en is high.
                    other = self.netlist.net(instance, "B" if pin == "A" else "A")
                    source, inverted = self.source(other) if other is not None else (None, True)
                    out = self.netlist.net(instance, "X")
                    if source == self.netlist.root("scan_en") and not inverted and out is not None:
                        stack.append((out, invert))
                elif pin == "SCD" and SCAN.search(cell):
                    found.append(("flop", instance, invert))
        return found

    # The net at the root of a net's buffer tree, and whether it arrives inverted.
    def source(self, net):
        invert = False
        for _ in range(256):
            instance = self.drivers.get(net)
            if instance is None:
                return net, invert
            invert ^= bool(INVERTER.search(self.netlist.cells[instance]))
            net = self.netlist.net(instance, "A")
            if net is None:
                return None, invert
        return None, invert

    def chain(self, index):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        for port in ("scan_in", "scan_out"):
            if self.netlist.ports.get(port) is None:
                raise NetlistError(f"no port {port}")
        flops = []
        starts = [(self.netlist.root(start), False)]
        last = start
        for _ in range(len(self.scan_flops) + 1):
            found = self.sinks(starts)
            if not found:
                raise NetlistError(f"chain {index} breaks after {last} (position {len(flops)}): "
                                   f"it reaches no scan input and no scan output")
            if len(found) > 1:
                names = ", ".join(target for _, target, _ in found[:4])
                raise NetlistError(f"chain {index} forks after {last}: {names}")
            kind, target, invert = found[0]
            if kind == "port":
                if not flops:
                    raise NetlistError(f"chain {index} holds no flop")
                if target != end:
                    raise NetlistError(f"chain {index} ends at {target} after {len(flops)} flops")
                return flops, invert
            if target in self.visited:
                raise NetlistError(f"chain {index} reaches {target} a second time")
            self.visited.add(target)
            flops.append(target)
            last = target
            starts = [(net, invert ^ (pin == "Q_N")) for pin in ("Q", "Q_N")
                      if (net := self.netlist.net(target, pin)) is not None]
            if not starts:
                raise NetlistError(f"chain {index} stops at {target}, whose outputs are open")
        raise NetlistError(f"chain {index} does not end")

    def trace(self, count):
        self.visited = set()
        chains = [self.chain(index) for index in range(count)]
        problems = []
        left = [flop for flop in self.scan_flops if flop not in self.visited]
        if left:
            problems.append(f"{len(left)} scan flops on no chain, first {left[0]}")
        scan_enable = self.netlist.root("scan_en")
        wrong = []
        for flop in self.scan_flops:
            net = self.netlist.net(flop, "SCE")
            source, invert = self.source(net) if net is not None else (None, False)
            if source != scan_enable or invert:
                wrong.append(flop)
        if wrong:
            problems.append(f"{len(wrong)} scan flops with SCE not driven by scan_en, first {wrong[0]}")
        return chains, problems


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate(arguments, chains, macros):
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = pathlib.Path(arguments.cells)
    files = [cells / "primitives.v", cells / f"{arguments.library}.v", *arguments.models,
             arguments.netlist, arguments.bench]
    for file in files:
        if not pathlib.Path(file).is_file():
            raise NetlistError(f"missing file {file}")
    file_list = work / "files.f"
    file_list.write_text("".join(f"{pathlib.Path(file).resolve()}\n" for file in files))

    plusargs = [f"+chains={len(chains)}", f"+macros={len(macros)}"]
    plusargs += [f"+length{index}={len(flops)}" for index, (flops, _) in enumerate(chains)]
    invert = sum(1 << index for index, (_, inverted) in enumerate(chains) if inverted)
    plusargs.append(f"+invert={invert:x}")
    command = shlex.split(arguments.simulator) + ["-f", str(file_list), "--top", arguments.bench_top,
                                                  "--seed", str(arguments.seed)] + plusargs
    log = work / "sim.log"
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"simulation stopped after {arguments.timeout} s, log in {log}")
    text = log.read_text()
    lines = {int(match.group(1)): match.group(0) for match in
             re.finditer(r"^chain (\d+) length \d+ (?:pass|FAIL).*$", text, re.M)}
    counts = {}
    for match in re.finditer(r"^macro (.+?) clk0 edges (\d+) selects (\d+) unknown (\d+) "
                             r"clk1 edges (\d+) selects (\d+) unknown (\d+)$", text, re.M):
        counts[macro_name(match.group(1), arguments.bench_top)] = [int(value) for value in match.groups()[1:]]
    exits = {}
    for match in re.finditer(r"^exit order (\d+) macro (.+?) clk0 edges (\d+) scan_en low (\d+) "
                             r"selects (\d+) unknown (\d+) clk1 edges (\d+) selects (\d+) unknown (\d+)$",
                             text, re.M):
        order = exits.setdefault(int(match.group(1)), {})
        order[macro_name(match.group(2), arguments.bench_top)] = [int(value) for value in match.groups()[2:]]
    orders = {int(match.group(1)): (match.group(2), int(match.group(3)), int(match.group(4))) for match in
              re.finditer(r"^exit order (\d+): (.+?), (\d+) of (\d+) exits closed by a core reset$", text, re.M)}
    windows = re.findall(r"^exit order \d+ gap \d+ \w+ load: .*$", text, re.M)
    return result.returncode, lines, counts, (exits, orders, windows), log


def macro_name(path, bench_top):
    name = path.replace("\\", "").replace(" ", "")
    return name.removeprefix(f"{bench_top}.dut.").removesuffix(".u_scan_monitor")


# Edges and selects of each macro in shift. A select that is low or unknown at
# an edge of either port fails, and so does a macro without a result.
def macro_table(macros, counts):
    failed = False
    width = max([len(name) for name in macros] + [5])
    print(f"{'macro':{width}}  {'clk0 edges':>10}  {'selects':>7}  {'unknown':>7}  "
          f"{'clk1 edges':>10}  {'selects':>7}  {'unknown':>7}")
    for name in macros:
        values = counts.get(name)
        if values is None:
            print(f"{name:{width}}  no result")
            failed = True
            continue
        print(f"{name:{width}}  {values[0]:10d}  {values[1]:7d}  {values[2]:7d}  "
              f"{values[3]:10d}  {values[4]:7d}  {values[5]:7d}")
        if values[1] or values[2] or values[4] or values[5]:
            failed = True
    for name in sorted(set(counts) - set(macros)):
        print(f"{name:{width}}  not a macro of the netlist")
        failed = True
    return failed


# Edges and selects of each macro per exit order, from the first shift cycle
# of a scan test to the edge that clocks the core reset. An order fails on any
# select or unknown, on a macro without edges, and on an exit whose window no
# core reset closed.
def exit_table(macros, exits, orders, windows):
    failed = False
    width = max([len(name) for name in macros] + [5])
    for line in windows:
        print(line)
    for order in range(ORDERS):
        name, closed, total = orders.get(order, ("no result", 0, -1))
        counts = exits.get(order, {})
        selects = sum(values[2] + values[3] + values[5] + values[6] for values in counts.values())
        missing = [macro for macro in macros if macro not in counts]
        idle = [macro for macro in macros if macro in counts and counts[macro][0] == 0]
        extra = sorted(set(counts) - set(macros))
        if total < 0:
            verdict = "FAIL, no result"
        elif closed != total:
            verdict = f"FAIL, {closed} of {total} exits closed by a core reset"
        elif missing or extra:
            verdict = f"FAIL, {len(missing)} macros without a result, {len(extra)} unknown macros"
        elif selects:
            verdict = f"FAIL, {selects} selects or unknowns"
        elif idle:
            verdict = f"FAIL, {len(idle)} macros without an edge"
        else:
            verdict = "pass"
        print(f"exit order {order}  {name}  {verdict}")
        print(f"  {'macro':{width}}  {'clk0 edges':>10}  {'scan_en low':>11}  {'selects':>7}  {'unknown':>7}  "
              f"{'clk1 edges':>10}  {'selects':>7}  {'unknown':>7}")
        for macro in macros:
            values = counts.get(macro)
            if values is None:
                print(f"  {macro:{width}}  no result")
                continue
            print(f"  {macro:{width}}  {values[0]:10d}  {values[1]:11d}  {values[2]:7d}  {values[3]:7d}  "
                  f"{values[4]:10d}  {values[5]:7d}  {values[6]:7d}")
        for macro in extra:
            print(f"  {macro:{width}}  not a macro of the netlist")
        failed |= verdict != "pass"
    for order in sorted(set(orders) | set(exits)):
        if not 0 <= order < ORDERS:
            print(f"exit order {order}  not an order of the check")
            failed = True
    return failed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace and shift the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True, help="command line: SIM -f FILES --top BENCH --seed N")
    parser.add_argument("--cells", required=True, help="folder of the cell library's Verilog models")
    parser.add_argument("--library", default="sky130_fd_sc_hd")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", default="nleq_scan_shift_tb")
    parser.add_argument("--top", default="nleq")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for the simulation")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        if not pathlib.Path(arguments.netlist).is_file():
            raise NetlistError(f"missing file {arguments.netlist}")
        tracer = Tracer(Netlist(arguments.netlist, arguments.top))
        chains, problems = tracer.trace(len(tracer.bits("scan_in")))
    except (NetlistError, ValueError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1
    print(f"scan shift: {arguments.netlist}, {len(chains)} chains, {len(tracer.scan_flops)} scan flops, "
          f"traced in {time.monotonic() - start:.1f} s")
    plain = tracer.plain_flops
    names = f": {' '.join(plain)}" if len(plain) <= 8 else ""
    print(f"scan shift: {len(plain)} flops left out of the chains{names}")
    if not tracer.macros:
        problems.append("no SRAM macro in the netlist")
    for problem in problems:
        print(f"scan shift: FAIL, {problem}")
    if problems:
        return 1

    try:
        code, lines, counts, exits, log = simulate(arguments, chains, tracer.macros)
    except (NetlistError, OSError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    failed = code != 0
    for index, (flops, inverted) in enumerate(chains):
        line = lines.get(index)
        result = line.split(" ", 4)[4] if line else "no result"
        if not line or result.split()[0] != "pass":
            failed = True
        polarity = ", inverting" if inverted else ""
        print(f"chain {index}  length {len(flops):5d}  {result}  ({flops[0]} to {flops[-1]}{polarity})")
    if macro_table(tracer.macros, counts):
        failed = True
        print("scan shift: FAIL, a macro latched a select in shift, or gave no result")
    if exit_table(tracer.macros, *exits):
        failed = True
        print("scan exit: FAIL, a macro latched a select before the core reset, or an exit order was not run")
    if code != 0:
        print(f"scan shift: simulator exit code {code}, log in {log}")
    print(f"scan shift: {'FAIL' if failed else 'pass'} in {time.monotonic() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
