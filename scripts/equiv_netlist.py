#!/usr/bin/env python3
# ==============================================================================
# equiv_netlist.py
# Netlist copy for the equivalence check
# ==============================================================================

import argparse
import re
import sys


# The port leaves the module header and its declaration becomes a wire, so the
# cells and assignments that drive it stay as they are.
def drop_port(text, top, port):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        raise SystemExit(f"equiv_netlist: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"equiv_netlist: {top} has no port {port}")
    names.remove(port)
    ports = ",\n    ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count == 0:
        raise SystemExit(f"equiv_netlist: {port} is not declared as an output")
    return text


# Tap, fill and decap instances connect to no signal and are read by no check.
def drop_unconnected(text):
    return re.subn(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy for the equivalence check.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.remove_port:
        text = drop_port(text, args.top, port)
    text, dropped = drop_unconnected(text)
    with open(args.output, "w") as target:
        target.write(text)

    print(f"equiv_netlist: {args.output}, ports removed: {' '.join(args.remove_port) or 'none'}, "
          f"{dropped} unconnected instances removed", file=sys.stderr)


if __name__ == "__main__":
    main()
