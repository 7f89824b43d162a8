#!/usr/bin/env python3
# ==============================================================================
# abstract_match.py
# Pins and met5 openings of two abstract LEFs compared
# ==============================================================================
"""Compares an abstract LEF with that of the block whose place it takes.

    abstract_match.py REFERENCE_LEF LEF

Both must hold one macro of the same name and size. Every pin must have the
same name, direction, use, layers and shapes, and the met5 obstruction must
hold the same shapes, so that the chip's met5 finds the same openings over
either block. Shapes are compared as written, so two sets that cover the same
area with other rectangles are refused. Antenna figures are not compared.
Exits 1 on any difference and 2 on an input that cannot be read.
"""

import re
import sys

from abstract_met5 import LAYER, AbstractError, Lef

UNITS = re.compile(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", re.M)
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", re.M | re.S)
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)", re.M)


def text_of(path):
    """Units and pin directions, which the shared reader does not keep."""
    try:
        text = open(path).read()
    except OSError as error:
        raise AbstractError(f"cannot open {path}: {error.strerror}")
    found = UNITS.findall(text)
    if len(found) != 1:
        raise AbstractError(f"{path} has {len(found)} DATABASE MICRONS lines, not one")
    # The reader keeps only the box of a polygon, which would hide a changed outline.
    if re.search(r"^\s*POLYGON\b", text, re.M):
        raise AbstractError(f"{path} holds a POLYGON, which is not compared here")
    directions = {}
    for pin, body in PIN.findall(text):
        direction = DIRECTION.search(body)
        directions[pin] = direction.group(1) if direction else None
    return int(found[0]), directions


def to_units(text, units, where):
    try:
        value = float(text) * units
    except ValueError:
        raise AbstractError(f"{where}: '{text}' is not a number")
    if abs(value - round(value)) > 1e-6:
        raise AbstractError(f"{where}: {text} is off the {1 / units} um grid")
    return round(value)


def shapes(entries, units, where):
    result = []
    for layer, values in entries:
        if layer is None:
            raise AbstractError(f"{where}: a shape before any LAYER")
        if layer == "VIA":
            x, y, name = values
            result.append(("VIA " + name, (to_units(x, units, where), to_units(y, units, where))))
        else:
            x1, y1, x2, y2 = (to_units(value, units, where) for value in values)
            result.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return sorted(result)


def read(path):
    units, directions = text_of(path)
    lef = Lef(path)
    if len(lef.macros) != 1:
        raise AbstractError(f"{path} holds {len(lef.macros)} macros, not one")
    (name, macro), = lef.macros.items()
    if macro["size"] is None:
        raise AbstractError(f"{path}: {name} has no SIZE")
    where = f"{path} {name}"
    if set(directions) != set(macro["pins"]):
        raise AbstractError(f"{path}: the pins found by name differ from those read")
    return {
        "name": name,
        "units": units,
        "size": tuple(to_units(value, units, where) for value in macro["size"]),
        "origin": tuple(to_units(value, units, where) for value in macro["origin"]),
        "uses": macro["uses"],
        "directions": directions,
        "pins": {pin: shapes(entries, units, f"{where} PIN {pin}") for pin, entries in macro["pins"].items()},
        "met5_obs": [rect for layer, rect in shapes(macro["obs"], units, f"{where} OBS") if layer == LAYER],
    }


def counted(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def microns(rect, units):
    return " ".join(f"{value / units:g}" for value in rect)


def first_difference(expected, found, units):
    for index in range(max(len(expected), len(found))):
        wanted = expected[index] if index < len(expected) else None
        got = found[index] if index < len(found) else None
        if wanted != got:
            got_text, wanted_text = (f"{shape[0]} {microns(shape[1], units)}" if shape else "nothing"
                                     for shape in (got, wanted))
            return f"first {got_text} where the reference has {wanted_text}"
    return ""


def compare(reference_path, path):
    reference, block = read(reference_path), read(path)
    units = reference["units"]
    differences = []
    for key in ("name", "units"):
        if reference[key] != block[key]:
            differences.append(f"{key} {block[key]}, the reference {reference[key]}")
    for key in ("size", "origin"):
        if reference[key] != block[key]:
            differences.append(f"{key} {microns(block[key], units)}, the reference {microns(reference[key], units)}")
    if differences:
        return differences, reference

    missing = sorted(set(reference["pins"]) - set(block["pins"]))
    extra = sorted(set(block["pins"]) - set(reference["pins"]))
    if missing:
        differences.append(f"{counted(len(missing), 'pin')} of the reference missing: {' '.join(missing[:5])}")
    if extra:
        differences.append(f"{counted(len(extra), 'pin')} not in the reference: {' '.join(extra[:5])}")
    for pin in sorted(set(reference["pins"]) & set(block["pins"])):
        for key, label in (("uses", "use"), ("directions", "direction")):
            if reference[key].get(pin) != block[key].get(pin):
                differences.append(f"pin {pin} has {label} {block[key].get(pin)}, "
                                   f"the reference {reference[key].get(pin)}")
        expected, found = reference["pins"][pin], block["pins"][pin]
        if expected != found:
            differences.append(f"pin {pin} has {counted(len(found), 'shape')}, the reference {len(expected)}, "
                               f"{first_difference(expected, found, units)}")

    expected = [(LAYER, rect) for rect in sorted(set(reference["met5_obs"]))]
    found = [(LAYER, rect) for rect in sorted(set(block["met5_obs"]))]
    if expected != found:
        differences.append(f"{LAYER} obstruction has {counted(len(found), 'shape')}, the reference {len(expected)}, "
                           f"{first_difference(expected, found, units)}")
    return differences, reference


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    try:
        differences, reference = compare(*argv)
    except AbstractError as error:
        print(f"abstract_match: FAIL, {error}")
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print(f"abstract_match: FAIL, cannot read the input ({type(error).__name__}: {error})")
        return 2
    for difference in differences:
        print(f"MISS  {difference}")
    if differences:
        print(f"abstract_match: FAIL, {argv[1]} differs from {argv[0]} in {counted(len(differences), 'place')}")
        return 1
    met5_pins = sum(1 for entries in reference["pins"].values() for layer, _ in entries if layer == LAYER)
    print(f"abstract_match: {len(reference['pins'])} pins, {met5_pins} {LAYER} pin shapes and "
          f"{len(reference['met5_obs'])} {LAYER} obstruction shapes of {argv[1]} equal those of {argv[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
