#!/usr/bin/env python3
# ==============================================================================
# compare_grid.py
# Power grid of an ECO round against its base
# ==============================================================================

import argparse
import collections
import re
import sys

NET = re.compile(r"- (\S+)(?: \( \S+ \S+ \))*(?: \+ USE \w+)?")
WIRE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)(?: \+ SHAPE (\w+))?"
                  r"((?: \( (?:-?\d+|\*) (?:-?\d+|\*) \))+)(?: ([^\s;]+))?")
RECT = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER) |NEW )?(?:\+ SHAPE (\w+) )?"
                  r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
POINT = re.compile(r"\( (\S+) (\S+) \)")

Shape = collections.namedtuple("Shape", "net label width shape points")


class GridError(Exception):
    pass


def unreadable(path, number, line):
    return GridError(f"{path} line {number}: cannot read '{line.strip()}' in SPECIALNETS")


def read_vias(path, lines):
    vias, entry = {}, ""
    for number, line in lines:
        text = " ".join(line.split())
        if text == "END VIAS" and not entry:
            return vias
        entry = f"{entry} {text}".strip()
        if entry.endswith(";"):
            words = entry.split()
            if words[0] != "-":
                raise GridError(f"{path} line {number}: cannot read '{line.strip()}' in VIAS")
            vias[words[1]] = " ".join(words[2:-1])
            entry = ""
    raise GridError(f"{path}: VIAS has no END, the file is cut short")


def read_grid(path, lines, vias):
    shapes, nets, net = [], [], None
    for number, line in lines:
        text = " ".join(line.split())
        if text == "END SPECIALNETS" and net is None:
            return shapes, nets
        closed = text.endswith(";")
        text = text.rstrip(" ;")

        if net is None and (match := NET.fullmatch(text)):
            net = match.group(1)
            nets.append(net)
        elif net and (match := WIRE.fullmatch(text)):
            layer, width, shape, text_points, via = match.groups()
            points = []
            for x, y in POINT.findall(text_points):
                if not points and "*" in (x, y):
                    raise unreadable(path, number, line)
                previous = points[-1] if points else None
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            for start, end in zip(points, points[1:]):
                shapes.append(Shape(net, layer, int(width), shape, tuple(sorted((start, end)))))
            if len(points) == 1 and not via:
                shapes.append(Shape(net, layer, int(width), shape, tuple(points)))

            # A via from the LEF is refused too, because its content cannot be compared here
            if via and via not in vias:
                raise unreadable(path, number, line)
            if via:
                shapes.append(Shape(net, via, None, shape, (points[-1],)))
        elif net and (match := RECT.fullmatch(text)):
            shape, layer, x1, y1, x2, y2 = match.groups()
            x = sorted((int(x1), int(x2)))
            y = sorted((int(y1), int(y2)))
            shapes.append(Shape(net, layer, None, f"RECT {shape or ''}".strip(), ((x[0], y[0]), (x[1], y[1]))))
        elif text or (closed and net is None):
            raise unreadable(path, number, line)
        if closed:
            net = None
    raise GridError(f"{path}: SPECIALNETS has no END, the file is cut short")


def read_def(path):
    units, vias = 1000, {}
    try:
        source = open(path)
    except OSError as error:
        raise GridError(f"cannot open {path}: {error.strerror}")
    with source:
        lines = enumerate(source, 1)
        for _, line in lines:
            if line.startswith("UNITS DISTANCE MICRONS "):
                units = int(line.split()[3])
            elif line.startswith("VIAS "):
                vias = read_vias(path, lines)
            elif line.startswith("SPECIALNETS "):
                shapes, nets = read_grid(path, lines, vias)
                declared = int(line.split()[1])
                if len(nets) != declared:
                    raise GridError(f"{path}: {len(nets)} special nets read where the header gives {declared}")
                return units, vias, shapes
    raise GridError(f"{path}: no SPECIALNETS section")


def describe(shape, units):
    words = [shape.net, shape.label, shape.width, shape.shape]
    words += [f"( {x / units:.3f} {y / units:.3f} )" for x, y in shape.points]
    return " ".join(str(word) for word in words if word is not None)


def main():
    parser = argparse.ArgumentParser(description="Compares the special wiring of the supply nets in two DEF files.")
    parser.add_argument("base", help="DEF of the base database")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--layers", nargs="+", help="layers or vias to compare, all by default")
    arguments = parser.parse_args()

    try:
        units, base_vias, base_shapes = read_def(arguments.base)
        eco_units, eco_vias, eco_shapes = read_def(arguments.eco)
    except GridError as error:
        print(f"FAIL: {error}")
        return 2
    if units != eco_units:
        print(f"FAIL: UNITS DISTANCE MICRONS is {units} in the base and {eco_units} in the ECO")
        return 2

    # A via is selected by its name or by any layer of its definition
    def selected(shape):
        if arguments.layers is None:
            return True
        definition = base_vias.get(shape.label) or eco_vias.get(shape.label) or ""
        layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", definition)
        return bool({shape.label, *(layers.groups() if layers else ())} & set(arguments.layers))

    base = collections.Counter(filter(selected, base_shapes))
    eco = collections.Counter(filter(selected, eco_shapes))
    if not base or not eco:
        print(f"FAIL: the {'ECO' if base else 'base'} has no special wiring on the layers asked for")
        return 2

    # Summary
    print(f"Base {arguments.base}")
    print(f"ECO  {arguments.eco}")
    print(f"{'Net':8s} {'Layer or via':34s} {'Base':>8s} {'ECO':>8s}")
    base_counts = collections.Counter((shape.net, shape.label) for shape in base.elements())
    eco_counts = collections.Counter((shape.net, shape.label) for shape in eco.elements())
    for net, label in sorted(base_counts | eco_counts):
        print(f"{net:8s} {label:34s} {base_counts[net, label]:8d} {eco_counts[net, label]:8d}")

    # Differences
    order = lambda shape: (shape.net, shape.label, shape.points, str(shape))
    differences = []
    for heading, shapes in (("missing in ECO", base - eco), ("added in ECO", eco - base)):
        differences += [f"{heading}: {describe(shape, units)}" for shape in sorted(shapes.elements(), key=order)]
    for name in sorted({shape.label for shape in base + eco} & (set(base_vias) | set(eco_vias))):
        if base_vias.get(name) != eco_vias.get(name):
            differences.append(f"via definition differs: {name}")
    for line in differences[:20]:
        print(line)
    if len(differences) > 20:
        print(f"... and {len(differences) - 20} more")
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"FAIL: {len(differences)} {noun} in the power grid")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
