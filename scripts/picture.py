#!/usr/bin/env python3
# ------------------------------------------------------------------
# picture.py
# Placement picture from a DEF, cells coloured by unit
# ------------------------------------------------------------------
# With a global-route congestion report as fourth argument, each
# overflowing gcell edge is drawn over the cells, yellow to red by its
# overflow.

import os
import re
import struct
import sys
import zlib

UNIT_COLOURS = [
    ("u_trigger", (230, 80, 80)),
    ("u_rowcache", (240, 170, 60)),
    ("u_match", (70, 150, 240)),
    ("u_stream", (110, 210, 230)),
    ("u_issue", (190, 110, 230)),
    ("u_logapp", (120, 200, 110)),
    ("u_axi", (60, 170, 90)),
    ("u_regs", (200, 200, 90)),
    ("u_apb", (200, 200, 90)),
    ("u_fillpipe", (240, 120, 190)),
]
OTHER_COLOUR = (150, 150, 150)
MACRO_COLOUR = (70, 70, 80)
MACRO_EDGE = (210, 210, 220)
PIN_EDGE = (255, 255, 255)
BACKGROUND = (16, 16, 24)
CORE_EDGE = (90, 90, 110)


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
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    pattern = re.compile(r"- (\S+) (\S+)(?:[^;]*?)\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in pattern.finditer(body):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, components


def colour_of(name):
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER_COLOUR


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def read_congestion(path):
    edges = []
    overflow = 0
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(path) as report:
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                overflow = int(found.group(1))
            found = box.search(line)
            if found:
                edges.append(tuple(float(v) for v in found.groups()) + (overflow,))
    return edges


def main():
    def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    congestion = read_congestion(sys.argv[4]) if len(sys.argv) > 4 else None
    lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
    sizes = lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")])
    die, components = read_def(def_file)
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour, edge=None):
        left = max(0, int(x0 * scale))
        right = min(width - 1, max(left, int(x1 * scale) - 1))
        top = max(0, height - 1 - int(y1 * scale))
        bottom = min(height - 1, height - 1 - int(y0 * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                on_edge = edge and (row in (top, bottom) or column in (left, right))
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(edge if on_edge else colour)

    # Standard cells first, macros over them
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if not master.startswith("fake"):
            fill(x, y, x + w, y + h, colour_of(name))
    for name, master, x, y, orient in components:
        if master.startswith("fake"):
            w, h = sizes[master]
            # Pins stand on the LEF's left edge, which each orientation
            # turns to another side
            side = {"N": "W", "FS": "W", "FN": "E", "S": "E",
                    "W": "S", "FE": "S", "E": "N", "FW": "N"}[orient]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill(x, y, x + w, y + h, MACRO_COLOUR, MACRO_EDGE)
            edges = {"W": (x, y, x + 0.6, y + h), "E": (x + w - 0.6, y, x + w, y + h),
                     "S": (x, y, x + w, y + 0.6), "N": (x, y + h - 0.6, x + w, y + h)}
            fill(*edges[side], PIN_EDGE)

    # Congestion, dimmed cells under it
    if congestion is not None:
        for index in range(0, len(pixels)):
            pixels[index] //= 2
        for x0, y0, x1, y1, overflow in congestion:
            level = min(overflow, 8) / 8
            fill(x0, y0, x1, y1, (255, int(230 * (1 - level)), 0))
        print(f"picture: {len(congestion)} overflowing gcell edges")

    write_png(png_file, width, height, pixels)
    print(f"picture: {png_file} {width}x{height} from {def_file}")


if __name__ == "__main__":
    main()
