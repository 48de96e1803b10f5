#!/usr/bin/env python3
"""Layout picture of a placed DEF, cells coloured by unit.

Synthesis keeps the unit in register names only, so a pixel takes the
colour of the unit with most registers in it, and grey where it holds
only gates."""
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# colour of each unit
COLOURS = {
    "u_ingress": (230, 159, 0),
    "u_tag_path": (213, 94, 0),
    "u_queue0": (0, 114, 178),
    "u_sched0": (86, 180, 233),
    "u_queue1": (0, 158, 115),
    "u_sched1": (120, 210, 170),
    "u_write_buffer": (204, 121, 167),
    "u_response": (240, 228, 66),
    "u_axi": (170, 120, 60),
    "u_dfi0": (150, 150, 255),
    "u_dfi1": (110, 200, 255),
    "u_rate": (255, 255, 255),
    "u_apb": (200, 200, 200),
    "u_clocks": (255, 255, 255),
}
OTHER = (90, 90, 90)
MACRO = (255, 255, 255)
BACKGROUND = (20, 20, 28)


def read_def(path):
    """Die box and (name, master, x, y) of every placed component, in DEF units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    body = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    parts = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    return units, die, [(name, master, int(x), int(y)) for name, master, x, y in parts]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def unit_of(name):
    match = re.match(r"(u_\w+?)[.\\]", name + ".")
    return match.group(1) if match else ""


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py PLACED.def OUT.png MACRO.lef ...")
    def_path, png_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    print(f"layout_picture: reading {def_path}")
    units, die, components = read_def(def_path)
    sizes = macro_sizes(lefs)
    scale = 0.5
    width = int((die[2] - die[0]) / units / scale) + 1
    height = int((die[3] - die[1]) / units / scale) + 1

    # count cells of each unit in each pixel
    votes = defaultdict(Counter)
    macros = []
    for name, master, x, y in components:
        px = int((x - die[0]) / units / scale)
        py = height - 1 - int((y - die[1]) / units / scale)
        if master in sizes:
            macros.append((px, py, sizes[master]))
        elif 0 <= px < width and 0 <= py < height:
            votes[(px, py)][unit_of(name)] += 1
    pixels = [BACKGROUND] * (width * height)
    for (px, py), counter in votes.items():
        named = [(count, unit) for unit, count in counter.items() if unit in COLOURS]
        unit = max(named)[1] if named else ""
        pixels[py * width + px] = COLOURS.get(unit, OTHER)

    # outline the SRAMs
    for px, py, (macro_width, macro_height) in macros:
        right = px + int(macro_width / scale)
        top = py - int(macro_height / scale)
        for x in range(px, min(right + 1, width)):
            for y in (top, py):
                if 0 <= y < height:
                    pixels[y * width + x] = MACRO
        for y in range(max(top, 0), py + 1):
            for x in (px, right):
                if 0 <= x < width:
                    pixels[y * width + x] = MACRO
    write_png(png_path, width, height, pixels)
    print(f"layout_picture: {len(components)} components, {len(macros)} SRAMs, {width} x {height} pixels to {png_path}")


if __name__ == "__main__":
    main()
