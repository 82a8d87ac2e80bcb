#!/usr/bin/env python3
"""Draw the global router's congestion report over the macro outlines.

usage: congestion_image.py REPORT DEF OUT.png [--window X0 Y0 X1 Y1] [--scale UM]
                           [--routes ROUTED.def --nets FILE [--nets FILE]]

Each gcell edge that the report lists adds its overflow to the pixels under
its box, horizontal and vertical together. Macros are drawn as outlines.
The routed wires of the nets named in each --nets file, one name a line,
are drawn over the map, white for the first file, yellow for the second and
cyan for the third.
"""
import argparse
import re
import struct
import sys
import zlib

NET_COLOURS = ([255, 255, 255], [255, 230, 0], [0, 230, 230])


def read_die_and_macros(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit("congestion_image: no DIEAREA in " + path)
    width = int(die.group(3)) / units
    height = int(die.group(4)) / units
    macros = []
    for match in re.finditer(r"- \S+ (sky130_sram_\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text):
        master, x, y, orient = match.groups()
        size = re.search(r"(\d)kbyte", master).group(1)
        box = (479.78, 397.5) if size == "1" else (683.1, 416.54)
        macros.append((int(x) / units, int(y) / units, box[0], box[1]))
    if not macros:
        sys.exit("congestion_image: no SRAM macros in " + path)
    return width, height, macros


def read_overflow(path):
    text = open(path).read()
    entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not entries:
        sys.exit("congestion_image: no entry of " + path + " could be read")
    return [(int(c), float(x0), float(y0), float(x1), float(y1)) for c, x0, y0, x1, y1 in entries]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_routes(path, names):
    segments = {name: [] for name in names}
    units = None
    inside = False
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "NETS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["NETS"]:
                inside = False
            elif inside and words[0] == "-":
                net = words[1].replace("\\", "")
                layer = previous = None
            if not inside or net not in segments:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED"):
                    layer, previous = words[index + 1], None
                    index += 2
                elif word == "(" and layer is not None:
                    end = words.index(")", index)
                    x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
                    if previous is not None:
                        segments[net].append((previous, (x, y)))
                    previous = (x, y)
                    index = end + 1
                elif word == "RECT":
                    index += 6
                else:
                    index += 1
    missing = sorted(name for name, wires in segments.items() if not wires)
    if missing:
        sys.exit("congestion_image: no routed wires in %s for %s" % (path, " ".join(missing[:5])))
    return [wire for wires in segments.values() for wire in wires], units


def main():
    parser = argparse.ArgumentParser(description="Draw the global router's congestion report over the macro outlines.")
    parser.add_argument("report")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out", metavar="OUT.png")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="area drawn, in um")
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--routes", help="routed DEF for --nets")
    parser.add_argument("--nets", action="append", default=[], help="file of net names, one a line")
    arguments = parser.parse_args()
    if arguments.nets and not arguments.routes:
        parser.error("--nets needs --routes")
    if len(arguments.nets) > len(NET_COLOURS):
        parser.error("at most %d --nets files" % len(NET_COLOURS))

    die_width, die_height, macros = read_die_and_macros(arguments.def_file)
    overflow = read_overflow(arguments.report)
    scale = arguments.scale
    left, bottom, right, top = arguments.window or (0.0, 0.0, die_width, die_height)
    columns = int((right - left) / scale) + 1
    lines = int((top - bottom) / scale) + 1

    def pixel(x, y):
        return int((x - left) / scale), int((y - bottom) / scale)

    grid = [[0] * columns for _ in range(lines)]
    for count, x0, y0, x1, y1 in overflow:
        (c0, l0), (c1, l1) = pixel(x0, y0), pixel(x1, y1)
        for line in range(max(0, l0), min(lines, l1 + 1)):
            for column in range(max(0, c0), min(columns, c1 + 1)):
                grid[line][column] += count

    # black: no overflow, then blue to red with the overflow of a pixel
    rows = []
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            value = min(grid[line][column], 20) / 20.0
            if value == 0:
                row += [0, 0, 0]
            else:
                row += [int(255 * value), 40, int(255 * (1 - value))]
        rows.append(row)

    def paint(column, line, colour):
        if 0 <= column < columns and 0 <= line < lines:
            rows[lines - 1 - line][3 * column:3 * column + 3] = colour

    for x, y, width, height in macros:
        (c0, l0), (c1, l1) = pixel(x, y), pixel(x + width, y + height)
        for column in range(c0, c1 + 1):
            paint(column, l0, [200, 200, 200])
            paint(column, l1, [200, 200, 200])
        for line in range(l0, l1 + 1):
            paint(c0, line, [200, 200, 200])
            paint(c1, line, [200, 200, 200])

    drawn = 0
    for colour, path in zip(NET_COLOURS, arguments.nets):
        names = [name.strip().replace("\\", "") for name in open(path) if name.strip()]
        wires, units = read_routes(arguments.routes, names)
        for (x0, y0), (x1, y1) in wires:
            (c0, l0), (c1, l1) = pixel(x0 / units, y0 / units), pixel(x1 / units, y1 / units)
            for column in range(min(c0, c1), max(c0, c1) + 1):
                for line in range(min(l0, l1), max(l0, l1) + 1):
                    paint(column, line, colour)
        drawn += len(names)

    write_png(arguments.out, columns, lines, rows)
    total = sum(entry[0] for entry in overflow)
    print("congestion_image: %d congested gcell edges, %d tracks of overflow" % (len(overflow), total)
          + (", %d nets drawn" % drawn if drawn else ""))


if __name__ == "__main__":
    main()
