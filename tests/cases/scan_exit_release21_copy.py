#!/usr/bin/env python3
# ==============================================================================
# scan_exit_release21_copy.py
# Release 2.0 netlist with the release 2.1 scan_seen function
# ==============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift import Netlist, NetlistError, Tracer  # noqa: E402

FLOP  = re.compile(r"^(g_\w+_bank\[\d+\]\.u_bank)\.scan_seen\b")
PLAIN = re.compile(r"__dfxtp_\d+$")
NOR2  = re.compile(r"__nor2_\d+$")
A21OI = re.compile(r"__a21oi_\d+$")
BANKS = 8


# The 2.0 wrappers give scan_seen the D input nor2(~test_mode, a21oi(rst_n,
# scan_seen, scan_en)), which is test_mode & (scan_en | (scan_seen & rst_n)).
# Tying the nor2's A input low leaves scan_en | (scan_seen & rst_n).
# Synthesis took the rst_n pin instead of the core reset in some wrappers,
# which only test_mode high made equal. Those a21oi inputs are moved to the
# core reset, because with test_mode low the pin clears scan_seen three edges
# before the core reset is clocked.
def find_edits(netlist, tracer):
    test_mode = netlist.root("test_mode")
    scan_en = netlist.root("scan_en")
    drivers = gate_drivers(netlist)
    edits = []
    for instance in sorted(netlist.cells):
        match = FLOP.match(instance)
        if not match or not PLAIN.search(netlist.cells[instance]):
            continue
        bank = match.group(1)
        data = netlist.net(instance, "D")
        state = netlist.net(instance, "Q")
        gate = drivers.get(data)
        if gate is None or not NOR2.search(netlist.cells[gate]):
            raise NetlistError(f"D of {instance} is not driven by a nor2")
        source, inverted = tracer.source(netlist.net(gate, "A"))
        if source != test_mode or not inverted:
            raise NetlistError(f"A of {gate}, at D of {instance}, is not the inverted test_mode")
        term = drivers.get(netlist.net(gate, "B"))
        if term is None or not A21OI.search(netlist.cells[term]):
            raise NetlistError(f"B of {gate}, at D of {instance}, is not driven by an a21oi")
        sources = {pin: tracer.source(netlist.net(term, pin)) for pin in ("A1", "A2", "B1")}
        if sources["B1"] != (scan_en, False):
            raise NetlistError(f"B1 of {term} is not scan_en")
        held = [pin for pin in ("A1", "A2") if sources[pin] == (state, False)]
        if len(held) != 1:
            raise NetlistError(f"{len(held)} of A1 and A2 of {term} take the Q of {instance}, expected one")
        reset_pin = "A2" if held[0] == "A1" else "A1"
        core_reset = wrapper_reset(netlist, tracer, bank)
        reset = sources[reset_pin][0]
        if reset == core_reset:
            rewire = None
        elif reset == netlist.root("rst_n") and not sources[reset_pin][1]:
            rewire = (term, reset_pin, core_reset)
        else:
            raise NetlistError(f"{reset_pin} of {term} is neither rst_n nor the core reset {core_reset}")
        edits.append((bank, instance, gate, netlist.net(gate, "A"), rewire))
    banks = sorted({bank for bank, *_ in edits})
    if len(edits) != BANKS or len(banks) != BANKS:
        raise NetlistError(f"{len(edits)} scan_seen flops found in {len(banks)} wrappers, expected {BANKS}")
    return edits


# The core reset at the wrapper, from the set pin of its selected flop
def wrapper_reset(netlist, tracer, bank):
    flops = [instance for instance in netlist.cells
             if instance.startswith(f"{bank}.selected") and netlist.pins[instance].get("SET_B")]
    if len(flops) != 1:
        raise NetlistError(f"{len(flops)} selected flops with a set pin in {bank}")
    net, inverted = tracer.source(netlist.net(flops[0], "SET_B"))
    if net is None or inverted:
        raise NetlistError(f"no core reset found at the set pin of {flops[0]}")
    return net


def plain(name):
    return re.fullmatch(r"[A-Za-z_][\w$]*", name) is not None


def net_text(netlist, net):
    if plain(net):
        return net
    bit = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if bit and netlist.ranges.get(bit.group(1)) is not None:
        base = bit.group(1) if plain(bit.group(1)) else f"\\{bit.group(1)} "
        return f"{base}[{bit.group(2)}]"
    return f"\\{net} "


def instance_text(text, cell, instance):
    name = re.escape(instance) + r"\b" if plain(instance) else re.escape("\\" + instance) + r"\s"
    match = re.search(r"\bsky130_fd_sc_hd__" + cell + r"_\d+\s+" + name + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        raise NetlistError(f"no text for {instance}")
    return match


def gate_drivers(netlist):
    drivers = {}
    for instance, pins in netlist.pins.items():
        for pin in ("Y", "X"):
            bits = pins.get(pin)
            if bits and len(bits) == 1:
                drivers[netlist.root(bits[0])] = instance
    return drivers


def tie_pin(text, cell, instance, pin, net):
    match = instance_text(text, cell, instance)
    pins, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", match.group(1))
    if count != 1:
        raise NetlistError(f"{count} {pin} pins on {instance}")
    return text[:match.start(1)] + pins + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Write a release 2.0 netlist with the 2.1 scan_seen function.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="nleq")
    parser.add_argument("--tie-only", action="store_true", help="leave the a21oi inputs on the rst_n pin")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        edits = find_edits(netlist, Tracer(netlist))
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_exit_release21_copy: FAIL, {error}")
        return 1

    text = pathlib.Path(arguments.netlist).read_text()
    try:
        for bank, flop, gate, net, rewire in edits:
            text = tie_pin(text, "nor2", gate, "A", "1'b0")
            note = ""
            if rewire and arguments.tie_only:
                note = f", {rewire[1]} of {rewire[0]} left on rst_n"
            elif rewire:
                term, pin, core_reset = rewire
                text = tie_pin(text, "a21oi", term, pin, net_text(netlist, core_reset))
                note = f", {pin} of {term} moved from rst_n to the core reset {core_reset}"
            print(f"{bank}: A of {gate} ({net}) tied low at D of {flop}{note}")
    except NetlistError as error:
        print(f"scan_exit_release21_copy: FAIL, {error}")
        return 1
    pathlib.Path(arguments.output).write_text(text)
    print(f"scan_exit_release21_copy: {arguments.output} written, {len(edits)} wrappers edited")
    return 0


if __name__ == "__main__":
    sys.exit(main())
