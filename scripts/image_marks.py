#!/usr/bin/env python3
# ==============================================================================
# image_marks.py
# Spare groups, port 1 clocks and listed nets on a picture
# ==============================================================================
"""Marks, on the PNG that scripts/layout_image.tcl wrote of a DEF, each spare
group (yellow square at the group's centre) and each cell of the SRAM port 1
clocks (cyan dot: the gates, their enable registers and their feed buffers).
Nets named in a list, one a line, are drawn in white: their routed wires,
and a square on each cell they connect. The picture is taken to show the die
centred, at the resolution given.

    image_marks.py --def D.def --png P.png --resolution UM_PER_PIXEL --spare-prefix P [--nets LIST]
"""

import argparse
import collections
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"image_marks: {message}")


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path}: not a PNG")
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, color = struct.unpack(">IIBB", header[:10])
    if depth != 8 or color not in (2, 6):
        fail(f"{path}: only 8-bit RGB or RGBA pictures are read")
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                choice = min((abs(estimate - left), 0, left), (abs(estimate - up), 1, up), (abs(estimate - corner), 2, corner))[2]
                line[index] = (line[index] + choice) & 255
            elif kind != 0:
                fail(f"{path}: unknown filter {kind}")
        rows.append(line)
        previous = line
    return width, height, channels, color, rows


def write_png(path, width, height, channels, color, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_names(path):
    names = set()
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.add(line.replace("\\", ""))
    if not names:
        fail(f"{path}: no net names")
    return names


def wire_paths(routing):
    """Point lists of the routed segments of one net, in DEF units."""
    paths = []
    for segment in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", routing):
        segment = segment.split("+", 1)[0]
        points = []
        x = y = None
        for match in POINT.finditer(re.sub(r"RECT\s*\([^)]*\)", "", segment)):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            if x is None or y is None:
                fail(f"starred point with no point before it: '{segment.strip()[:60]}'")
            points.append((x, y))
        if points:
            paths.append(points)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--resolution", type=float, required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--nets", help="list of nets to draw, one name a line")
    args = parser.parse_args()
    wanted = read_names(args.nets) if args.nets else set()

    units = None
    die = None
    groups = collections.defaultdict(list)
    port1 = []
    places = {}
    nets = {}
    section = None
    current = None
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
            if not wanted and line.startswith("END COMPONENTS"):
                break
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if wanted:
                places[name.replace("\\", "")] = (x, y)
            spare = re.match(re.escape(args.spare_prefix) + r"_(g\d+)_", name)
            if spare:
                groups[spare.group(1)].append((x, y))
            elif "u_gate_port1" in name or ".port1_edges" in name or "_port1_clk_" in name:
                port1.append((x, y))
        elif section == "NETS":
            words = line.split(None, 2)
            if len(words) >= 2 and words[0] == "-":
                name = words[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    nets[current] = ""
            if current:
                nets[current] += line
                if line.rstrip().endswith(";"):
                    current = None
    if units is None or die is None:
        fail(f"{args.def_file}: no units or die area")
    if not groups or not port1:
        fail(f"{args.def_file}: {len(groups)} spare groups and {len(port1)} port 1 clock cells found")
    missing = sorted(wanted - set(nets))
    if missing:
        fail(f"{args.def_file}: {len(missing)} of the {len(wanted)} listed nets not found, first {', '.join(missing[:5])}")

    # Wires and connected cells of the listed nets
    wires = {}
    connected = set()
    for name, entry in nets.items():
        head, _, routing = entry.partition("+")
        routing = "+" + routing
        wires[name] = wire_paths(routing[:routing.index(";")] if ";" in routing else routing)
        for instance, _ in CONNECTION.findall(head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                continue
            if instance not in places:
                fail(f"{args.def_file}: net {name} connects {instance}, which is not placed")
            connected.add(places[instance])

    width, height, channels, color, rows = read_png(args.png)
    scale = 1.0 / (args.resolution * units)
    margin_x = (width - (die[2] - die[0]) * scale) / 2
    margin_y = (height - (die[3] - die[1]) * scale) / 2

    def pixel(x, y):
        return int(round(margin_x + (x - die[0]) * scale)), int(round(height - margin_y - (y - die[1]) * scale))

    def paint(column, row, rgb):
        if 0 <= column < width and 0 <= row < height:
            rows[row][column * channels:column * channels + 3] = bytes(rgb)

    for cells in groups.values():
        column, row = pixel(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
        for step in range(-4, 5):
            for offset in (-4, 4):
                paint(column + step, row + offset, (255, 230, 0))
                paint(column + offset, row + step, (255, 230, 0))
    for x, y in port1:
        column, row = pixel(x, y)
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                paint(column + dx, row + dy, (0, 230, 255))

    def line(start, end, rgb):
        (x0, y0), (x1, y1) = pixel(*start), pixel(*end)
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            column = x0 + round((x1 - x0) * step / steps)
            row = y0 + round((y1 - y0) * step / steps)
            for dx in (0, 1):
                for dy in (0, 1):
                    paint(column + dx, row + dy, rgb)

    # Listed nets go on top of the other marks.
    for paths in wires.values():
        for points in paths:
            for start, end in zip(points, points[1:] or points):
                line(start, end, (255, 255, 255))
    for x, y in connected:
        column, row = pixel(x, y)
        for step in range(-3, 4):
            for offset in (-3, 3):
                paint(column + step, row + offset, (255, 255, 255))
                paint(column + offset, row + step, (255, 255, 255))
    write_png(args.png, width, height, channels, color, rows)
    summary = f"image_marks: {len(groups)} spare groups and {len(port1)} port 1 clock cells marked on {args.png}"
    if wanted:
        unrouted = sorted(name for name, paths in wires.items() if not paths)
        summary += (f", {len(wires)} nets in white ({sum(len(paths) for paths in wires.values())} wire segments,"
                    f" {len(connected)} cells, {len(unrouted)} nets without wires"
                    + (f": {', '.join(unrouted[:5])}" if unrouted else "") + ")")
    print(summary)


if __name__ == "__main__":
    main()
