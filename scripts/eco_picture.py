#!/usr/bin/env python3
"""Picture of an ECO database with the cells that the ECO added marked against those of its start."""
import argparse
import re
import struct
import sys
import zlib

SCALE = 4
BACKGROUND = (255, 255, 255)
START = (205, 205, 205)
MACRO = (120, 120, 120)
MARKS = {
    "flop": ((0, 90, 200), "new flops"),
    "logic": ((220, 30, 30), "copied cones and patch gates"),
    "repair": ((240, 150, 0), "repair buffers"),
}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"eco_picture: no components in {path}")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            cells[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)))
    return units, die, cells


def sizes(lefs):
    size = {}
    for path in lefs:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if found:
                size[match.group(1)] = (float(found.group(1)), float(found.group(2)))
    return size


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", metavar="START.def")
    parser.add_argument("eco", metavar="ECO.def")
    parser.add_argument("png", metavar="OUT.png")
    parser.add_argument("lefs", metavar="CELLS.lef", nargs="+")
    arguments = parser.parse_args()

    _, _, start = read_def(arguments.start)
    units, die, cells = read_def(arguments.eco)
    size = sizes(arguments.lefs)
    width = int((die[2] - die[0]) / units * SCALE) + 1
    height = int((die[3] - die[1]) / units * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def paint(x, y, master, colour):
        w, h = size.get(master, (0.216, 0.27))
        left = int((x - die[0]) / units * SCALE)
        bottom = int((y - die[1]) / units * SCALE)
        for row in range(bottom, min(height, bottom + max(1, int(h * SCALE)))):
            for column in range(left, min(width, left + max(1, int(w * SCALE)))):
                pixels[height - 1 - row][column] = colour

    counts = {key: 0 for key in MARKS}
    marked = []
    for name, (master, x, y) in cells.items():
        if master.startswith(PHYSICAL):
            continue
        if name in start:
            paint(x, y, master, MACRO if not master.endswith(("_R", "_L", "_SL")) else START)
            continue
        if master.startswith("SDFH"):
            kind = "flop"
        elif name.startswith("eco1_"):
            kind = "logic"
        else:
            kind = "repair"
        counts[kind] += 1
        marked.append((x, y, master, MARKS[kind][0]))

    # Draw the marks larger and last, so that single cells stay visible
    for x, y, master, colour in marked:
        left = int((x - die[0]) / units * SCALE)
        bottom = int((y - die[1]) / units * SCALE)
        for row in range(max(0, bottom - 2), min(height, bottom + 4)):
            for column in range(max(0, left - 2), min(width, left + 4)):
                pixels[height - 1 - row][column] = colour
    write_png(arguments.png, width, height, pixels)
    for key, (colour, label) in MARKS.items():
        print(f"eco_picture: {counts[key]:5d} {label}, RGB {colour}")
    print(f"eco_picture: wrote {arguments.png} ({width} x {height})")


if __name__ == "__main__":
    sys.exit(main())
