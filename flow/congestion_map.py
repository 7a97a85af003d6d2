#!/usr/bin/env python3
"""Congestion map: the router's overflowing gcells over the macros' outlines, as a PNG."""

import argparse
import re
import struct
import sys
import zlib


def read_sizes(paths):
    """Return {macro: (width, height)} in microns from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, sizes):
    """Return the die as (x0, y0, x1, y1) and the macros' boxes, all in microns."""
    with open(path) as text:
        content = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content).groups()]
    section = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
    boxes = []
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match or match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        boxes.append((x, y, x + width, y + height))
    return die, boxes


def read_report(path):
    """Return the overflowing gcells as (x0, y0, x1, y1, tracks over capacity)."""
    cells = []
    try:
        with open(path) as report:
            text = report.read()
    except FileNotFoundError:
        return cells
    for block in text.split("violation type:")[1:]:
        over = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        if over and box:
            cells.append(tuple(float(value) for value in box.groups()) + (int(over.group(1)),))
    return cells


def write_png(path, width, height, pixels):
    """Write rows of (r, g, b) tuples as an 8-bit RGB PNG."""
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    args = parser.parse_args()

    die, boxes = read_def(args.def_path, read_sizes(args.lef))
    cells = read_report(args.report)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1

    # Paint the macros grey on white
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(box, colour):
        x0 = max(0, int((box[0] - die[0]) * args.scale))
        x1 = min(width, int((box[2] - die[0]) * args.scale) + 1)
        y0 = max(0, int((box[1] - die[1]) * args.scale))
        y1 = min(height, int((box[3] - die[1]) * args.scale) + 1)
        for y in range(y0, y1):
            row = pixels[height - 1 - y]
            for x in range(x0, x1):
                row[x] = colour

    for box in boxes:
        paint(box, (200, 200, 200))

    # Paint each overflowing gcell from orange to red by its overflow
    worst = max([cell[4] for cell in cells] + [1])
    for cell in cells:
        share = min(1.0, max(0.0, cell[4] / worst))
        paint(cell[:4], (255, int(160 * (1 - share)), 0))
    write_png(args.png, width, height, pixels)

    total = sum(cell[4] for cell in cells)
    print(f"congestion map: {len(cells)} overflowing gcell edges, {total} tracks over capacity, "
          f"worst {worst if cells else 0}, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
