#!/usr/bin/env python3
# ==============================================================================
# image_marks.py
# Spare groups and port 1 clock cells marked on a picture
# ==============================================================================
"""Marks, on the PNG that scripts/layout_image.tcl wrote of a DEF, each spare
group (yellow square at the group's centre) and each cell of the SRAM port 1
clocks (cyan dot: the gates, their enable registers and their feed buffers).
The picture is taken to show the die centred, at the resolution given.

    image_marks.py --def D.def --png P.png --resolution UM_PER_PIXEL --spare-prefix P
"""

import argparse
import collections
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--resolution", type=float, required=True)
    parser.add_argument("--spare-prefix", required=True)
    args = parser.parse_args()

    units = None
    die = None
    groups = collections.defaultdict(list)
    port1 = []
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("END COMPONENTS"):
            break
        else:
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            spare = re.match(re.escape(args.spare_prefix) + r"_(g\d+)_", name)
            if spare:
                groups[spare.group(1)].append((x, y))
            elif "u_gate_port1" in name or ".port1_edges" in name or "_port1_clk_" in name:
                port1.append((x, y))
    if units is None or die is None:
        fail(f"{args.def_file}: no units or die area")
    if not groups or not port1:
        fail(f"{args.def_file}: {len(groups)} spare groups and {len(port1)} port 1 clock cells found")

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
    write_png(args.png, width, height, channels, color, rows)
    print(f"image_marks: {len(groups)} spare groups and {len(port1)} port 1 clock cells marked on {args.png}")


if __name__ == "__main__":
    main()
