#!/usr/bin/env python3
# ==============================================================================
# wire_rc.py
# Per-corner wire RC for placement from the calibre rules
# ==============================================================================

import argparse
import pathlib
import sys

# The rules count li1 as their first metal.
LAYERS = {1: "li1", 2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}
SPACING_ROW = 3


def tables(path):
    values = {}
    lines = pathlib.Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and words[0] == "Metal" and words[2] in ("RESOVER", "OVER") and words[3] == "0":
            rows = []
            for row in lines[number + 2:]:
                if row.startswith("END"):
                    break
                rows.append([float(word) for word in row.split()])
            values[(int(words[1]), words[2])] = rows
    return values


# Resistance of a lone wire of the least width (RESOVER 0). Capacitance of a wire over
# the substrate (OVER 0) with a neighbour on either side at the fourth spacing of the
# table, about three least spacings: twice the coupling plus twice the fringe.
def layer_rc(values, metal):
    resistance = values[(metal, "RESOVER")][0][3]
    _, coupling, fringe, _ = values[(metal, "OVER")][SPACING_ROW]
    return resistance, 2.0 * (coupling + fringe)


# Cut resistance in ohms of each via layer of a technology LEF.
def cut_resistances(path):
    found = {}
    layer = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) >= 2 and words[0] == "TYPE" and words[1] != "CUT":
            layer = None
        elif layer and len(words) >= 2 and words[0] == "RESISTANCE":
            found[layer] = float(words[1])
    return found


def main():
    parser = argparse.ArgumentParser(description="Write set_layer_rc and set_wire_rc lines for each corner.")
    parser.add_argument("--rules", required=True, help="rules path without the .RC.calibre ending")
    parser.add_argument("--out", required=True)
    parser.add_argument("--signal", default="met2 met3")
    parser.add_argument("--clock", default="met3 met4")
    parser.add_argument("--tech-lef", help="technology LEF whose cut resistances the vias take")
    parser.add_argument("corners", nargs="+", help="CORNER=RC pairs, such as ss_100C_1v60=max")
    args = parser.parse_args()

    vias = cut_resistances(args.tech_lef) if args.tech_lef else {}
    lines = []
    for pair in args.corners:
        corner, rc = pair.split("=")
        values = tables(f"{args.rules}.{rc}.calibre")
        lines.append(f"# {corner}: {rc} rules")
        for metal, layer in LAYERS.items():
            if (metal, "RESOVER") not in values or (metal, "OVER") not in values:
                raise SystemExit(f"wire_rc: no tables for metal {metal} in the {rc} rules")
            resistance, capacitance = layer_rc(values, metal)
            lines.append(f"set_layer_rc -corner {corner} -layer {layer:5} "
                         f"-resistance {resistance:.6e} -capacitance {capacitance:.6e}")
        for via, ohms in vias.items():
            lines.append(f"set_layer_rc -corner {corner} -via {via:5} -resistance {ohms / 1000.0:.6e}")
        lines.append(f"set_wire_rc -corner {corner} -signal -layers {{{args.signal}}}")
        lines.append(f"set_wire_rc -corner {corner} -clock  -layers {{{args.clock}}}")
        lines.append("")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
