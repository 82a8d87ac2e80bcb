#!/usr/bin/env python3
"""Draw the global router's congestion report over the macro outlines.

usage: congestion_image.py REPORT DEF OUT.png

Each gcell edge that the report lists adds its overflow to the pixels under
its box, horizontal and vertical together. Macros are drawn as outlines.
"""
import re
import struct
import sys
import zlib

SCALE = 2.0  # um per pixel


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


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    die_width, die_height, macros = read_die_and_macros(sys.argv[2])
    overflow = read_overflow(sys.argv[1])
    columns = int(die_width / SCALE) + 1
    lines = int(die_height / SCALE) + 1
    grid = [[0] * columns for _ in range(lines)]
    for count, x0, y0, x1, y1 in overflow:
        for line in range(int(y0 / SCALE), min(lines, int(y1 / SCALE) + 1)):
            for column in range(int(x0 / SCALE), min(columns, int(x1 / SCALE) + 1)):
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
    for x, y, width, height in macros:
        left, right = int(x / SCALE), min(columns - 1, int((x + width) / SCALE))
        bottom, top = int(y / SCALE), min(lines - 1, int((y + height) / SCALE))
        for column in range(left, right + 1):
            for line in (bottom, top):
                rows[lines - 1 - line][3 * column:3 * column + 3] = [200, 200, 200]
        for line in range(bottom, top + 1):
            for column in (left, right):
                rows[lines - 1 - line][3 * column:3 * column + 3] = [200, 200, 200]
    write_png(sys.argv[3], columns, lines, rows)
    total = sum(entry[0] for entry in overflow)
    print("congestion_image: %d congested gcell edges, %d tracks of overflow" % (len(overflow), total))


if __name__ == "__main__":
    main()
