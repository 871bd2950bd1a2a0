#!/usr/bin/env python3
"""Draw a placed or routed DEF as a small PNG, cells coloured by unit."""
import re
import struct
import sys
import zlib

# COLOURS
LANE_COLOURS = [(66, 133, 244), (52, 168, 83), (251, 188, 5), (171, 71, 188), (0, 172, 193)]
SHARED = (234, 67, 53)
OTHER = (150, 150, 150)
MACRO = (90, 90, 90)
MACRO_EDGE = (20, 20, 20)
DIE = (255, 255, 255)
OUTSIDE = (225, 225, 225)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = []
    components = []
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
    die = [(int(x) / units, int(y) / units) for x, y in points]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for name, master, x, y, orient in pattern.findall(section):
        components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def inside(polygon, x, y):
    result = False
    count = len(polygon)
    for index in range(count):
        x0, y0 = polygon[index]
        x1, y1 = polygon[(index + 1) % count]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def colour_of(name):
    match = re.search(r"gen_lane\\?\[(\d+)\\?\]", name)
    if match:
        return LANE_COLOURS[int(match.group(1)) % len(LANE_COLOURS)]
    if name.startswith(("u_intake", "u_init_table", "u_packetizer", "u_stc", "u_core_reset", "u_stc_reset")):
        return SHARED
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main(arguments):
    if len(arguments) < 4:
        print("usage: picture.py DEF PNG WIDTH_PX LEF...", file=sys.stderr)
        return 2
    def_path, png_path, width = arguments[0], arguments[1], int(arguments[2])
    sizes = lef_sizes(arguments[3:])
    die, components = read_def(def_path)
    die_width = max(x for x, _ in die)
    die_height = max(y for _, y in die)
    scale = width / die_width
    height = int(round(die_height * scale))
    pixels = bytearray(width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        column0 = max(0, int(x0 * scale))
        column1 = min(width - 1, int(x1 * scale))
        row0 = max(0, int(height - y1 * scale))
        row1 = min(height - 1, int(height - y0 * scale))
        for row in range(row0, row1 + 1):
            start = (row * width + column0) * 3
            pixels[start:start + (column1 - column0 + 1) * 3] = bytes(colour) * (column1 - column0 + 1)

    # DIE
    for row in range(height):
        for column in range(width):
            colour = DIE if inside(die, (column + 0.5) / scale, (height - row - 0.5) / scale) else OUTSIDE
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # CELLS, THEN MACROS ON TOP
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("RM_IHPSG13"):
            macros.append((x, y, x + w, y + h))
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")):
            continue
        paint(x, y, x + w, y + h, colour_of(name))
    for x0, y0, x1, y1 in macros:
        paint(x0, y0, x1, y1, MACRO_EDGE)
        border = 2.5 / scale
        paint(x0 + border, y0 + border, x1 - border, y1 - border, MACRO)

    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {width} x {height} px, {len(components)} components, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
