#!/usr/bin/env python3
"""Layout picture of a placed DEF, cells coloured by unit.

Synthesis keeps the unit in register names only, so a pixel takes the
colour of the unit with most registers in it, and grey where it holds
only gates. With --legend the picture is drawn by KLayout, with the
units' names beside it."""
import argparse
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
NAMES = {
    "u_ingress": "ingress",
    "u_tag_path": "tag path",
    "u_queue0": "queue PC0",
    "u_sched0": "scheduler PC0",
    "u_queue1": "queue PC1",
    "u_sched1": "scheduler PC1",
    "u_write_buffer": "write buffer",
    "u_response": "response",
    "u_axi": "AXI4",
    "u_dfi0": "DFI PC0",
    "u_dfi1": "DFI PC1",
    "u_rate": "rate, clocks",
    "u_apb": "APB",
}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_")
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


def vote(components, sizes, die, units, scale, width, height):
    """Colour of every pixel and the pixel box of every SRAM."""
    votes = defaultdict(Counter)
    macros = []
    for name, master, x, y in components:
        px = int((x - die[0]) / units / scale)
        py = height - 1 - int((y - die[1]) / units / scale)
        if master in sizes:
            macros.append((px, py, sizes[master]))
        elif PHYSICAL.match(master):
            continue
        elif 0 <= px < width and 0 <= py < height:
            votes[(px, py)][unit_of(name)] += 1
    colours = {}
    for (px, py), counter in votes.items():
        named = [(count, unit) for unit, count in counter.items() if unit in COLOURS]
        unit = max(named)[1] if named else ""
        colours[(px, py)] = unit
    return colours, macros


def draw_plain(png_path, width, height, scale, colours, macros):
    pixels = [BACKGROUND] * (width * height)
    for (px, py), unit in colours.items():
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


def draw_legend(png_path, width, height, scale, colours, macros, title):
    import klayout.db as db
    import klayout.lay as lay

    # one layer for each unit, the SRAMs, the outline and the labels
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    step = int(scale * 1000)
    units = list(COLOURS) + [""]
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(units)}
    regions = {unit: db.Region() for unit in units}
    for (px, py), unit in colours.items():
        y = height - 1 - py
        regions[unit].insert(db.Box(px * step, y * step, (px + 1) * step, (y + 1) * step))
    for unit, region in regions.items():
        top.shapes(layers[unit]).insert(region.merged())

    # draw outlines as rings, so that they hide nothing
    def ring(layer, box, line=600):
        top.shapes(layer).insert(db.Region(box) - db.Region(box.enlarged(-line, -line)))

    macro_layer = layout.layer(100, 0)
    for px, py, (macro_width, macro_height) in macros:
        y = height - 1 - py
        ring(macro_layer, db.Box(px * step, y * step, px * step + int(macro_width * 1000),
                                 y * step + int(macro_height * 1000)))
    outline_layer = layout.layer(101, 0)
    die_width, die_height = width * step, height * step
    ring(outline_layer, db.Box(0, 0, die_width, die_height), 300)

    # swatches and names below the outline, in rows of five
    text_layer = layout.layer(102, 0)
    swatch = 6000
    column = die_width // 5
    legend = [unit for unit in COLOURS if unit != "u_clocks"] + [""]
    for index, unit in enumerate(legend):
        x = (index % 5) * column
        y = -16000 - (index // 5) * 12000
        top.shapes(layers[unit]).insert(db.Box(x, y, x + swatch, y + swatch))
        top.shapes(text_layer).insert(db.Text(NAMES.get(unit, "gates only"), db.Trans(x + swatch + 2000, y + swatch // 2)))
    x = 0
    y = -16000 - ((len(legend) + 4) // 5) * 12000
    ring(macro_layer, db.Box(x, y, x + swatch, y + swatch))
    top.shapes(text_layer).insert(db.Text("SRAM macro", db.Trans(x + swatch + 2000, y + swatch // 2)))
    top.shapes(text_layer).insert(db.Text(title, db.Trans(column, y + swatch // 2)))

    view = lay.LayoutView()
    view.set_config("background-color", "#%02x%02x%02x" % BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-text-size", "5")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)

    def add(layer, colour):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        value = (colour[0] << 16) | (colour[1] << 8) | colour[2]
        properties.frame_color = value
        properties.fill_color = value
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    for unit in units:
        add(layers[unit], COLOURS.get(unit, OTHER))
    add(macro_layer, MACRO)
    add(outline_layer, (160, 160, 160))
    add(text_layer, (255, 255, 255))
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1400, 820)


def main():
    parser = argparse.ArgumentParser(description="Picture of a DEF with its cells coloured by unit.")
    parser.add_argument("def_path", metavar="LAYOUT.def")
    parser.add_argument("png_path", metavar="OUT.png")
    parser.add_argument("lefs", metavar="MACRO.lef", nargs="+")
    parser.add_argument("--legend", action="store_true", help="draw with KLayout and name the units")
    parser.add_argument("--title", default="", help="line beside the legend")
    args = parser.parse_args()
    print(f"layout_picture: reading {args.def_path}", flush=True)
    units, die, components = read_def(args.def_path)
    sizes = macro_sizes(args.lefs)
    scale = 0.5
    width = int((die[2] - die[0]) / units / scale) + 1
    height = int((die[3] - die[1]) / units / scale) + 1
    colours, macros = vote(components, sizes, die, units, scale, width, height)
    if args.legend:
        draw_legend(args.png_path, width, height, scale, colours, macros, args.title)
    else:
        draw_plain(args.png_path, width, height, scale, colours, macros)
    print(f"layout_picture: {len(components)} components, {len(macros)} SRAMs, {width} x {height} pixels to {args.png_path}")


if __name__ == "__main__":
    main()
