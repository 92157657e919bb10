#!/usr/bin/env python3
"""Draw the placed cells of a DEF coloured by unit, and list each unit's median place."""
import argparse
import re
import statistics
import struct
import sys
import zlib

UNITS = [
    ("g_port", "row ports", (230, 60, 60)),
    ("u_row_collect", "row collectors", (250, 150, 40)),
    ("u_scheduler", "scheduler", (250, 240, 40)),
    ("u_left_context", "left context", (150, 110, 60)),
    ("u_deblock_v", "deblock_v", (60, 200, 60)),
    ("u_strip_delay", "strip delay", (40, 120, 40)),
    ("u_deblock_h", "deblock_h", (40, 200, 230)),
    ("u_line_store", "line store", (60, 90, 250)),
    ("u_sao", "sao", (170, 80, 230)),
    ("u_axis_out", "axis_out", (250, 80, 200)),
    ("u_ahb_regs", "ahb_regs", (255, 255, 255)),
    ("u_row_counters", "row_counters", (120, 250, 200)),
]
OTHER = (90, 90, 90)
MACRO = (45, 45, 60)
BACKGROUND = (0, 0, 0)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                            re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    cells = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in section.group(1).splitlines():
        match = pattern.match(line)
        if match:
            name, master, x, y = match.groups()
            name = name.replace("\\", "")
            cells.append((name, master, int(x) / units, int(y) / units))
    return units, points, cells


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def unit_of(name):
    for prefix, label, colour in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return label, colour
    return None, OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    args = parser.parse_args()

    units, points, cells = read_def(args.def_file)
    if not cells:
        sys.exit(f"{args.def_file}: no placed cells")
    xs = [point[0] / units for point in points]
    ys = [point[1] / units for point in points]
    die_width = max(xs) - min(xs)
    die_height = max(ys) - min(ys)

    places = {}
    for name, master, x, y in cells:
        label, _ = unit_of(name)
        if label:
            places.setdefault(label, []).append((x, y))
    print(f"die {die_width:.2f} x {die_height:.2f} um, {len(cells)} placed instances")
    print(f"{'unit':16s} {'cells':>6s} {'median x':>9s} {'median y':>9s} {'x 10-90%':>14s} {'y 10-90%':>14s}")
    for prefix, label, _ in UNITS:
        if label not in places:
            print(f"{label:16s} {0:6d}")
            continue
        unit_x = sorted(p[0] for p in places[label])
        unit_y = sorted(p[1] for p in places[label])
        count = len(unit_x)
        low, high = count // 10, (9 * count) // 10
        print(f"{label:16s} {count:6d} {statistics.median(unit_x):9.1f} {statistics.median(unit_y):9.1f} "
              f"{unit_x[low]:6.1f}-{unit_x[high]:<7.1f} {unit_y[low]:6.1f}-{unit_y[high]:<7.1f}")

    if not args.png:
        return
    sizes = macro_sizes(args.lef)
    scale = args.scale
    width = int(die_width * scale) + 1
    height = int(die_height * scale) + 1
    pixels = [[0] * (3 * width) for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                line[3 * column:3 * column + 3] = colour

    for name, master, x, y in cells:
        if master in sizes:
            macro_width, macro_height = sizes[master]
            paint(x, y, x + macro_width, y + macro_height, MACRO)
    for layer in (False, True):
        for name, master, x, y in cells:
            if master in sizes:
                continue
            label, colour = unit_of(name)
            if (label is not None) == layer:
                paint(x, y, x + 0.3, y + 0.27, colour)
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
