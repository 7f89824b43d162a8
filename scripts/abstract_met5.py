#!/usr/bin/env python3
# ==============================================================================
# abstract_met5.py
# Abstract LEF with met5 opened to the chip's grid
# ==============================================================================

import argparse
import glob
import os
import re
import sys

LAYER = "met5"
ORIENTATIONS = ("N", "S", "FN", "FS")


class AbstractError(Exception):
    pass


def to_dbu(text, units, where):
    try:
        value = float(text) * units
    except ValueError:
        raise AbstractError(f"{where}: '{text}' is not a number")
    if abs(value - round(value)) > 1e-6:
        raise AbstractError(f"{where}: {text} is off the {1 / units} um grid")
    return round(value)


def normal(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def inside(shape, box):
    return box[0] <= shape[0] and box[1] <= shape[1] and shape[2] <= box[2] and shape[3] <= box[3]


def orient(shape, orientation, width, height, x, y):
    x1, y1, x2, y2 = shape
    if orientation == "S":
        x1, y1, x2, y2 = width - x1, height - y1, width - x2, height - y2
    elif orientation == "FN":
        x1, x2 = width - x1, width - x2
    elif orientation == "FS":
        y1, y2 = height - y1, height - y2
    return normal(x1 + x, y1 + y, x2 + x, y2 + y)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s"#;]+|;')
NAMED_BLOCKS = {"LAYER", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"}


class Lef:
    """Geometry of one LEF file, in its own microns."""

    def __init__(self, path):
        self.path = path
        self.vias = {}
        self.macros = {}
        try:
            text = open(path).read()
        except OSError as error:
            raise AbstractError(f"cannot open {path}: {error.strerror}")
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith("#")]
        self.position = 0
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise AbstractError(f"{self.path} ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, first=None):
        words = [] if first is None else [first]
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.position < len(self.tokens) and self.tokens[self.position] == name:
                self.position += 1
                return

    def parse(self):
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword == "END":
                if self.next() != "LIBRARY":
                    raise AbstractError(f"{self.path}: END outside a block")
                return
            if keyword == "MACRO":
                name = self.next()
                if name in self.macros:
                    raise AbstractError(f"{self.path}: macro {name} is defined twice")
                self.macros[name] = self.macro(name)
            elif keyword == "VIA":
                name = self.next()
                self.vias[name] = self.via(name)
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                self.skip_block(keyword)
            elif keyword in NAMED_BLOCKS:
                self.skip_block(self.next())
            elif keyword == "BEGINEXT":
                while self.next() != "ENDEXT":
                    pass
            else:
                self.statement(keyword)

    def geometry(self, block_end):
        """Shapes up to the END of a PORT, OBS or VIA, as (layer, rect) or ("VIA", (x, y, name))."""
        shapes, layer = [], None
        while True:
            keyword = self.next()
            if keyword == "END":
                if block_end is not None and self.next() != block_end:
                    raise AbstractError(f"{self.path}: VIA {block_end} ends with another name")
                return shapes
            words = self.statement(keyword)
            if words[1:2] == ["MASK"]:
                del words[1:3]
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5:
                shapes.append((layer, tuple(words[1:5])))
            elif words[0] == "POLYGON" and len(words) >= 7 and len(words) % 2 == 1:
                xs, ys = words[1::2], words[2::2]
                shapes.append((layer, (min(xs, key=float), min(ys, key=float), max(xs, key=float), max(ys, key=float))))
            elif words[0] == "VIA" and len(words) == 4:
                shapes.append(("VIA", tuple(words[1:4])))
            elif words[0] in ("WIDTH", "CLASS", "RESISTANCE", "FOREIGN"):
                pass
            elif words[0] == "VIARULE" and block_end is not None:
                raise AbstractError(f"{self.path}: VIA {block_end} is given by a rule, which is not read here")
            else:
                raise AbstractError(f"{self.path}: cannot read '{' '.join(words)} ;'")

    def via(self, name):
        if self.tokens[self.position] in ("DEFAULT", "GENERATED"):
            self.position += 1
        return self.geometry(name)

    def macro(self, name):
        macro = {"size": None, "origin": ("0", "0"), "pins": {}, "uses": {}, "obs": []}
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != name:
                    raise AbstractError(f"{self.path}: MACRO {name} ends with another name")
                return macro
            if keyword == "PIN":
                pin = self.next()
                ports = macro["pins"].setdefault(pin, [])
                while (word := self.next()) != "END":
                    if word == "PORT":
                        ports.extend(self.geometry(None))
                        continue
                    words = self.statement(word)
                    if words[0] == "USE":
                        macro["uses"][pin] = words[1]
                if self.next() != pin:
                    raise AbstractError(f"{self.path}: PIN {pin} of {name} ends with another name")
            elif keyword == "OBS":
                macro["obs"].extend(self.geometry(None))
            elif keyword == "DENSITY":
                raise AbstractError(f"{self.path}: DENSITY of {name} is not read here")
            else:
                words = self.statement(keyword)
                if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (words[1], words[3])
                elif words[0] == "ORIGIN" and len(words) == 3:
                    macro["origin"] = (words[1], words[2])


class Library:
    """Vias and macros of the technology, cell and macro LEFs, met5 only, in DEF units."""

    def __init__(self, paths, units):
        self.units = units
        self.via_shapes = {}
        self.masters = {}
        for path in paths:
            lef = Lef(path)
            for name, shapes in lef.vias.items():
                self.via_shapes[name] = [self.rect(rect, f"{path} VIA {name}")
                                         for layer, rect in shapes if layer == LAYER]
            for name, macro in lef.macros.items():
                if name in self.masters:
                    raise AbstractError(f"{path}: macro {name} is also in another LEF")
                where = f"{path} MACRO {name}"
                shapes = [shape for pin in macro["pins"].values() for shape in pin] + macro["obs"]
                rects = []
                for layer, rect in shapes:
                    if layer == "VIA":
                        x, y, via = rect
                        if via not in self.via_shapes:
                            raise AbstractError(f"{where}: via {via} is defined in no LEF read before it")
                        dx, dy = to_dbu(x, units, where), to_dbu(y, units, where)
                        rects += [(a + dx, b + dy, c + dx, d + dy) for a, b, c, d in self.via_shapes[via]]
                    elif layer == LAYER:
                        rects.append(self.rect(rect, where))
                if macro["size"] is None:
                    raise AbstractError(f"{where} has no SIZE")
                ox, oy = (to_dbu(value, units, where) for value in macro["origin"])
                width, height = (to_dbu(value, units, where) for value in macro["size"])
                rects = [(a + ox, b + oy, c + ox, d + oy) for a, b, c, d in rects]
                self.masters[name] = (width, height, rects)

    def rect(self, rect, where):
        return normal(*(to_dbu(value, self.units, where) for value in rect))


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS", "NONDEFAULTRULES",
            "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES",
            "COMPONENTMASKSHIFT"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER"}


def read_sections(path):
    try:
        source = open(path)
    except OSError as error:
        raise AbstractError(f"cannot open {path}: {error.strerror}")
    header, sections, name, body = [], {}, None, []
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if name:
                if words[:2] == ["END", name]:
                    sections[name] = "".join(body)
                    name, body = None, []
                else:
                    body.append(line)
            elif not words or words[0].startswith("#"):
                continue
            elif words[0] in SECTIONS:
                name = words[0]
            elif words[0] in TOP_STATEMENTS:
                header.append(words)
            elif words == ["END", "DESIGN"]:
                return header, sections
            else:
                raise AbstractError(f"{path} line {number}: cannot read '{line.strip()}'")
    raise AbstractError(f"{path} has no END DESIGN, the file is cut short")


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def points(words, start, where):
    """Reads ( x y ) groups from words[start]; returns the points and the index after them."""
    found, index = [], start
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise AbstractError(f"{where}: cannot read the point at '{' '.join(words[index:index + 5])}'")
        x, y = words[index + 1], words[index + 2]
        if "*" in (x, y) and not found:
            raise AbstractError(f"{where}: the first point has a '*'")
        found.append((found[-1][0] if x == "*" else int(x), found[-1][1] if y == "*" else int(y)))
        index += 4
    return found, index


class Design:

    def __init__(self, path, library_paths):
        self.path = path
        header, self.sections = read_sections(path)
        self.units = self.die = self.name = None
        for words in header:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points(words, 1, f"{path} DIEAREA")
                if len(corners) != 2:
                    raise AbstractError(f"{path}: DIEAREA is not a rectangle")
                self.die = normal(*corners[0], *corners[1])
            elif words[0] == "DESIGN":
                self.name = words[1]
        if None in (self.units, self.die, self.name):
            raise AbstractError(f"{path} has no UNITS, DIEAREA or DESIGN")
        self.library = Library(library_paths, self.units)
        self.vias = dict(self.library.via_shapes)
        self.straps = {}
        self.pin_shapes = {}
        self.pin_nets = {}
        self.others = []
        self.read_vias()
        self.read_components()
        self.read_pins()
        self.read_blockages()
        self.read_fills()
        self.read_special_nets()
        self.read_nets()

    def where(self, section, words):
        return f"{self.path} {section} {' '.join(words[:2])}"

    def via_at(self, name, x, y, where):
        if name not in self.vias:
            raise AbstractError(f"{where}: via {name} is defined neither in the DEF nor in a LEF")
        return [(a + x, b + y, c + x, d + y) for a, b, c, d in self.vias[name]]

    def read_vias(self):
        for words in statements(self.sections.get("VIAS", "")):
            where = self.where("VIAS", words)
            if words[0] != "-":
                raise AbstractError(f"{where}: cannot read")
            fields = {}
            rects = []
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise AbstractError(f"{where}: cannot read at '{words[index]}'")
                keyword = words[index + 1]
                if keyword in ("RECT", "POLYGON"):
                    layer = words[index + 2]
                    index += 3
                    if words[index] == "+":
                        index += 3
                    corners, index = points(words, index, where)
                    if layer == LAYER:
                        xs, ys = [p[0] for p in corners], [p[1] for p in corners]
                        rects.append((min(xs), min(ys), max(xs), max(ys)))
                    continue
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                fields[keyword] = words[index + 2:end]
                index = end
            if "VIARULE" in fields:
                bottom, _, top = fields["LAYERS"]
                cut_x, cut_y = map(int, fields["CUTSIZE"])
                space_x, space_y = map(int, fields["CUTSPACING"])
                rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
                enclosure = list(map(int, fields["ENCLOSURE"]))
                origin = list(map(int, fields.get("ORIGIN", ["0", "0"])))
                offset = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
                cuts_x = columns * cut_x + (columns - 1) * space_x
                cuts_y = rows * cut_y + (rows - 1) * space_y
                for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                        (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                    if layer != LAYER:
                        continue
                    size_x, size_y = cuts_x + 2 * enclose_x, cuts_y + 2 * enclose_y
                    if size_x % 2 or size_y % 2:
                        raise AbstractError(f"{where}: the {LAYER} enclosure is off the grid")
                    x, y = origin[0] + shift_x, origin[1] + shift_y
                    rects.append((x - size_x // 2, y - size_y // 2, x + size_x // 2, y + size_y // 2))
            self.vias[words[1]] = rects

    def read_components(self):
        for words in statements(self.sections.get("COMPONENTS", "")):
            where = self.where("COMPONENTS", words)
            if words[0] != "-" or len(words) < 3:
                raise AbstractError(f"{where}: cannot read")
            master = self.library.masters.get(words[2])
            if master is None:
                raise AbstractError(f"{where}: master {words[2]} is in no LEF read")
            width, height, rects = master
            if not rects:
                continue
            placed = next((i for i, word in enumerate(words) if word in WIRE_KEYWORDS | {"PLACED"}), None)
            if placed is None:
                raise AbstractError(f"{where}: {words[2]} has {LAYER} shapes and no placement")
            corners, index = points(words, placed + 1, where)
            x, y = corners[0]
            orientation = words[index]
            if orientation not in ORIENTATIONS:
                raise AbstractError(f"{where}: orientation {orientation} is not handled")
            self.others += [(None, orient(rect, orientation, width, height, x, y))
                            for rect in rects]

    def read_pins(self):
        for words in statements(self.sections.get("PINS", "")):
            where = self.where("PINS", words)
            if words[0] != "-":
                raise AbstractError(f"{where}: cannot read")
            pin, net = words[1], words[1]
            ports, shapes = [], []
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise AbstractError(f"{where}: cannot read at '{words[index]}'")
                keyword = words[index + 1]
                if keyword == "NET":
                    net = words[index + 2]
                    index += 3
                elif keyword == "PORT":
                    if shapes:
                        raise AbstractError(f"{where}: a port has shapes and no placement")
                    index += 2
                elif keyword in ("LAYER", "POLYGON"):
                    layer = words[index + 2]
                    index += 3
                    while index < len(words) and words[index] != "(":
                        index += 2 if words[index] in ("+", "MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                    corners, index = points(words, index, where)
                    if layer == LAYER:
                        xs, ys = [p[0] for p in corners], [p[1] for p in corners]
                        shapes.append((min(xs), min(ys), max(xs), max(ys)))
                elif keyword == "VIA":
                    name = words[index + 2]
                    corners, index = points(words, index + 3, where)
                    shapes += self.via_at(name, *corners[0], where)
                elif keyword in WIRE_KEYWORDS | {"PLACED"}:
                    corners, index = points(words, index + 2, where)
                    orientation = words[index]
                    if orientation not in ORIENTATIONS:
                        raise AbstractError(f"{where}: orientation {orientation} is not handled")
                    x, y = corners[0]
                    ports += [orient(rect, orientation, 0, 0, x, y) for rect in shapes]
                    shapes = []
                    index += 1
                else:
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
            if shapes:
                raise AbstractError(f"{where}: {LAYER} shapes without a placement")
            if ports:
                self.pin_shapes[pin] = sorted(ports)
                self.pin_nets[pin] = net

    def read_blockages(self):
        for words in statements(self.sections.get("BLOCKAGES", "")):
            if words[:3] == ["-", "LAYER", LAYER]:
                for index in [i for i, word in enumerate(words) if word in ("RECT", "POLYGON")]:
                    corners, _ = points(words, index + 1, self.where("BLOCKAGES", words))
                    xs, ys = [p[0] for p in corners], [p[1] for p in corners]
                    self.others.append((None, (min(xs), min(ys), max(xs), max(ys))))

    def read_fills(self):
        for words in statements(self.sections.get("FILLS", "")):
            where = self.where("FILLS", words)
            if words[:3] == ["-", "LAYER", LAYER]:
                for index in [i for i, word in enumerate(words) if word in ("RECT", "POLYGON")]:
                    corners, _ = points(words, index + 1, where)
                    xs, ys = [p[0] for p in corners], [p[1] for p in corners]
                    self.others.append((None, (min(xs), min(ys), max(xs), max(ys))))
            elif words[:2] == ["-", "VIA"]:
                first = words.index("(")
                corners, _ = points(words, first, where)
                for x, y in corners:
                    self.others += [(None, rect) for rect in self.via_at(words[2], x, y, where)]

    # --------------------------------------------------------------------------
    # Special wiring
    # --------------------------------------------------------------------------

    def read_special_nets(self):
        for words in statements(self.sections.get("SPECIALNETS", "")):
            where = self.where("SPECIALNETS", words)
            if words[0] != "-":
                raise AbstractError(f"{where}: cannot read")
            net = words[1]
            index = 2
            while index < len(words) and words[index] == "(":
                index = words.index(")", index) + 1
            while index < len(words):
                word = words[index]
                if word == "NEW":
                    index = self.special_wire(net, words, index + 1, where)
                elif word == "+" and words[index + 1] in WIRE_KEYWORDS:
                    index = self.special_wire(net, words, index + 2, where)
                elif word == "+" and words[index + 1] == "SHIELD":
                    index = self.special_wire(net, words, index + 3, where)
                elif word == "+" and words[index + 1] in ("RECT", "POLYGON", "VIA", "SHAPE", "MASK"):
                    index = self.special_wire(net, words, index, where)
                elif word == "+":
                    index += 2
                    while index < len(words) and words[index] not in ("+", "NEW"):
                        index += 1
                else:
                    raise AbstractError(f"{where}: cannot read at '{' '.join(words[index:index + 6])}'")

    def wire_options(self, words, index, where):
        while words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
            if words[index + 1] == "STYLE":
                raise AbstractError(f"{where}: wire styles are not handled")
            index += 3
        return index

    def special_wire(self, net, words, index, where):
        index = self.wire_options(words, index, where)
        if words[index] == "+" and words[index + 1] in ("RECT", "POLYGON"):
            layer = words[index + 2]
            corners, index = points(words, index + 3, where)
            if layer == LAYER:
                xs, ys = [p[0] for p in corners], [p[1] for p in corners]
                self.others.append((net, (min(xs), min(ys), max(xs), max(ys))))
            return index
        if words[index] == "+" and words[index + 1] == "VIA":
            name = words[index + 2]
            index += 3
            if words[index] in ORIENTATIONS[1:] + ("E", "W", "FE", "FW"):
                raise AbstractError(f"{where}: turned vias are not handled")
            if words[index] == "N":
                index += 1
            corners, index = points(words, index, where)
            for x, y in corners:
                self.others += [(net, rect) for rect in self.via_at(name, x, y, where)]
            return index

        layer, width = words[index], int(words[index + 1])
        index += 2
        index = self.wire_options(words, index, where)
        previous, after_via = None, False
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if after_via and word != "MASK":
                raise AbstractError(f"{where}: the wire goes on after a via, which is not handled")
            if word == "MASK":
                index += 2
            elif word == "(":
                end = words.index(")", index)
                if end - index != 3:
                    raise AbstractError(f"{where}: point extensions are not handled")
                x, y = words[index + 1], words[index + 2]
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if layer == LAYER and previous is not None:
                    self.wire(net, width, previous, point, where)
                previous = point
                index = end + 1
            else:
                if previous is None:
                    raise AbstractError(f"{where}: via {word} before any point")
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS + ("E", "W", "FE", "FW"):
                    if words[index] != "N":
                        raise AbstractError(f"{where}: turned vias are not handled")
                    index += 1
                places = [previous]
                if index < len(words) and words[index] == "DO":
                    count_x, count_y, step_x, step_y = (int(words[index + i]) for i in (1, 3, 5, 6))
                    places = [(previous[0] + i * step_x, previous[1] + j * step_y)
                              for i in range(count_x) for j in range(count_y)]
                    index += 7
                for x, y in places:
                    self.others += [(net, rect) for rect in self.via_at(word, x, y, where)]
                after_via = True
        return index

    def wire(self, net, width, start, end, where):
        if width % 2:
            raise AbstractError(f"{where}: {LAYER} wire of odd width {width}")
        half = width // 2
        (x1, y1), (x2, y2) = start, end
        if y1 == y2:
            rect = normal(x1, y1 - half, x2, y2 + half)
        elif x1 == x2:
            rect = normal(x1 - half, y1, x2 + half, y2)
        else:
            raise AbstractError(f"{where}: diagonal {LAYER} wire")
        self.straps.setdefault(net, []).append(rect)

    # --------------------------------------------------------------------------
    # Signal wiring
    # --------------------------------------------------------------------------

    # Signals are routed on met1 to met4, so any met5 wire or via in NETS is refused
    # rather than drawn into the obstruction.
    def read_nets(self):
        for words in statements(self.sections.get("NETS", "")):
            where = self.where("NETS", words)
            if words[0] != "-":
                raise AbstractError(f"{where}: cannot read")
            routing = next((i for i in range(2, len(words) - 1)
                            if words[i] == "+" and words[i + 1] in WIRE_KEYWORDS | {"NOSHIELD"}), None)
            if routing is None:
                continue
            for index in range(routing, len(words)):
                word = words[index]
                if word == LAYER and words[index - 1] in WIRE_KEYWORDS | {"NEW", "NOSHIELD"}:
                    raise AbstractError(f"{where}: signal wiring on {LAYER}")
                if words[index - 1] == ")" and word not in ("(", "NEW", "+", "MASK", "RECT", "VIRTUAL"):
                    if word not in self.vias:
                        raise AbstractError(f"{where}: via {word} is defined neither in the DEF nor in a LEF")
                    if self.vias[word]:
                        raise AbstractError(f"{where}: signal via {word} lands on {LAYER}")


# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------

OBS_LINE = re.compile(r"\s*(LAYER|RECT|POLYGON|VIA)(\s+[^\s;]+)+\s*;\s*")


def number(value, units):
    return f"{value / units:.6f}".rstrip("0").rstrip(".")


def rewrite(raw_text, obstructions, units, path):
    lines = raw_text.splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) > 1:
        raise AbstractError(f"{path} has {len(starts)} OBS sections")
    if starts:
        start = starts[0]
        end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END"), None)
        if end is None:
            raise AbstractError(f"{path}: OBS has no END")
    else:
        start = end = next((i for i, line in enumerate(lines) if line.startswith("END ")
                            and line.split()[1] not in ("UNITS", "LIBRARY")), None)
        if start is None:
            raise AbstractError(f"{path}: the macro has no END")

    groups, kept = [], []
    for line_number, line in enumerate(lines[start + 1:end], start + 2):
        if not OBS_LINE.fullmatch(line):
            raise AbstractError(f"{path} line {line_number}: cannot read '{line.strip()}'")
        if line.split()[0] == "LAYER":
            groups.append([line.split()[1], line])
        elif not groups:
            raise AbstractError(f"{path} line {line_number}: shape before any LAYER")
        else:
            groups[-1].append(line)
    for group in groups:
        if group[0] != LAYER:
            kept += group[1:]

    indent = re.match(r"\s*", lines[start + 1] if starts and end > start + 1 else "    ").group(0)
    shape_indent = indent + " "
    if obstructions:
        kept.append(f"{indent}LAYER {LAYER} ;\n")
        for rect in obstructions:
            kept.append(f"{shape_indent}RECT  {' '.join(number(value, units) for value in rect)} ;\n")
    opening, closing = (lines[start], lines[end]) if starts else ("  OBS\n", "  END\n")
    block = [opening] + kept + [closing] if kept else []
    if starts:
        return "".join(lines[:start] + block + lines[end + 1:])
    return "".join(lines[:start] + block + lines[start:])


def abstract(raw_lef, def_path, out_lef, library_paths):
    raw = Lef(raw_lef)
    if len(raw.macros) != 1:
        raise AbstractError(f"{raw_lef} holds {len(raw.macros)} macros, not one")
    (name, macro), = raw.macros.items()
    design = Design(def_path, library_paths)
    units = design.units
    if name != design.name:
        raise AbstractError(f"{raw_lef} holds macro {name}, the DEF is of {design.name}")
    size = tuple(to_dbu(value, units, raw_lef) for value in macro["size"])
    die = design.die
    if size != (die[2] - die[0], die[3] - die[1]) or die[:2] != (0, 0):
        raise AbstractError(f"SIZE of {name} in {raw_lef} differs from the DIEAREA of {def_path}")

    # The met5 pins of the LEF must be the straps of the DEF and its met5 pin shapes.
    lef_pins = {}
    for pin, shapes in macro["pins"].items():
        rects = sorted(normal(*(to_dbu(value, units, raw_lef) for value in rect))
                       for layer, rect in shapes if layer == LAYER)
        if any(layer == "VIA" for layer, _ in shapes):
            raise AbstractError(f"{raw_lef}: pin {pin} holds a VIA, which is not read here")
        if rects:
            lef_pins[pin] = rects
    for pin in sorted(set(lef_pins) | set(design.pin_shapes)):
        net = design.pin_nets.get(pin, pin)
        for label, found in (("pin shapes", design.pin_shapes.get(pin, [])),
                             ("straps", sorted(design.straps.get(net, [])))):
            expected = lef_pins.get(pin, [])
            if found != expected:
                first = next((pair for pair in zip(expected, found) if pair[0] != pair[1]), None)
                detail = "" if first is None else (
                    f", first difference LEF {' '.join(number(v, units) for v in first[0])}"
                    f" against DEF {' '.join(number(v, units) for v in first[1])}")
                raise AbstractError(f"the {LAYER} shapes of pin {pin} differ between {raw_lef} ({len(expected)})"
                                    f" and the {label} of net {net} in {def_path} ({len(found)}){detail}")
    strap_nets = set(design.straps) - {design.pin_nets.get(pin, pin) for pin in lef_pins}
    if strap_nets:
        raise AbstractError(f"{def_path} has {LAYER} straps of {' '.join(sorted(strap_nets))}, which no LEF pin holds")

    # Every other met5 shape must lie inside a pin of its own net. Anything else is
    # block metal that the chip must keep clear of, and only that goes into the
    # obstruction, which is left out when there is none.
    pins_of = {}
    for pin, rects in lef_pins.items():
        pins_of.setdefault(design.pin_nets.get(pin, pin), []).extend(rects)
    all_pins = [rect for rects in pins_of.values() for rect in rects]
    obstructions, landed = [], 0
    for net, rect in design.others:
        candidates = all_pins if net is None else pins_of.get(net, [])
        if any(inside(rect, pin) for pin in candidates):
            landed += 1
        else:
            obstructions.append(rect)
    obstructions = sorted(set(obstructions))

    with open(raw_lef) as source:
        text = rewrite(source.read(), obstructions, units, raw_lef)
    temporary = f"{out_lef}.partial"
    with open(temporary, "w") as target:
        target.write(text)

    # Read back: pins and other layers unchanged, met5 obstruction as computed
    written = Lef(temporary)
    (_, result), = written.macros.items()
    same_pins = result["pins"] == macro["pins"] and result["uses"] == macro["uses"]
    same_obs = [shape for shape in result["obs"] if shape[0] != LAYER] == \
               [shape for shape in macro["obs"] if shape[0] != LAYER]
    written_met5 = sorted(normal(*(to_dbu(v, units, out_lef) for v in rect))
                          for layer, rect in result["obs"] if layer == LAYER)
    if not (same_pins and same_obs and written_met5 == obstructions):
        os.remove(temporary)
        raise AbstractError(f"the LEF written for {out_lef} does not read back as intended")
    os.replace(temporary, out_lef)
    return len(all_pins), landed, obstructions


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description=f"Rewrites the {LAYER} obstruction of an abstract LEF from the routed DEF of its block. "
                    "The kit's LEFs are taken from FLOW_HOME and PDK_ROOT.")
    parser.add_argument("raw_lef", help="abstract LEF as written by the layout tool")
    parser.add_argument("def_path", metavar="def", help="routed DEF of the block")
    parser.add_argument("out_lef", help="LEF to write, which may be the raw LEF itself")
    arguments = parser.parse_args()

    try:
        missing = [name for name in ("FLOW_HOME", "PDK_ROOT") if not os.environ.get(name)]
        if missing:
            raise AbstractError(f"{' and '.join(missing)} not set")
        platform = f"{os.environ['FLOW_HOME']}/platforms/sky130hd/lef"
        macros = sorted(glob.glob(f"{os.environ['PDK_ROOT']}/sky130A/libs.ref/sky130_sram_macros/lef/*.lef"))
        if not macros:
            raise AbstractError("no SRAM LEF found under PDK_ROOT")
        library = [f"{platform}/sky130_fd_sc_hd.tlef", f"{platform}/sky130_fd_sc_hd_merged.lef"] + macros
        pins, landed, obstructions = abstract(arguments.raw_lef, arguments.def_path, arguments.out_lef, library)
    except AbstractError as error:
        print(f"abstract_met5: FAIL, {error}")
        return 1
    except OSError as error:
        print(f"abstract_met5: FAIL, {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"abstract_met5: FAIL, cannot read the input ({type(error).__name__}: {error})")
        return 1
    held = {0: "nothing", 1: "1 shape"}.get(len(obstructions), f"{len(obstructions)} shapes")
    print(f"abstract_met5: {pins} {LAYER} pin shapes match the straps, {landed} other {LAYER} shapes lie on them,"
          f" the {LAYER} obstruction of {arguments.out_lef} holds {held}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
