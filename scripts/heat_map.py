#!/usr/bin/env python3
"""Heat map of a layout figure as a PNG, from a global-route congestion
report or a static IR voltage file.

  heat_map.py congestion REPORT WIDTH HEIGHT OUT.png [--scale N] [--def DEF]
  heat_map.py drop VOLTAGE_CSV WIDTH HEIGHT OUT.png [--supply V] [--scale N] [--def DEF]

WIDTH and HEIGHT are the die's in um. A congestion map shows, in each 2 um
bin, the tracks over the adjusted capacity summed over the report's gcell
edges (blue none, red 10 or more). A drop map shows the worst drop of the
instances in each bin, as a share of the supply (blue 0, red 2%); for the
ground net the rise is shown the same way. With --def, the outlines of the
hardened blocks placed in that DEF are drawn in white.
"""

import argparse
import csv
import re
import struct
import sys
import zlib

BIN_UM = 2.0


def colour(value):
    """Blue through green and yellow to red, for value 0 to 1."""
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if value <= right:
            share = (value - left) / (right - left)
            return tuple(int(a + (b - a) * share) for a, b in zip(low, high))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def congestion_bins(path, columns, rows):
    text = open(path).read()
    pattern = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    bins = [[0.0] * columns for _ in range(rows)]
    found = 0
    for match in pattern.finditer(text):
        over, x0, y0, x1, y1 = match.groups()
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        column = min(columns - 1, int(x / BIN_UM))
        row = min(rows - 1, int(y / BIN_UM))
        bins[row][column] += int(over)
        found += 1
    if "violation type" in text and not found:
        sys.exit(f"heat_map: no congestion entry of {path} could be read")
    return bins, found


def drop_bins(path, columns, rows, supply):
    bins = [[0.0] * columns for _ in range(rows)]
    count = 0
    with open(path) as handle:
        for record in csv.DictReader(handle):
            x = float(record["X location"])
            y = float(record["Y location"])
            voltage = float(record["Voltage"])
            drop = supply - voltage if voltage > supply / 2 else voltage
            column = min(columns - 1, max(0, int(x / BIN_UM)))
            row = min(rows - 1, max(0, int(y / BIN_UM)))
            bins[row][column] = max(bins[row][column], drop / supply)
            count += 1
    if not count:
        sys.exit(f"heat_map: {path} holds no voltage")
    return bins, count


def block_outlines(path):
    """Lower-left corners (um) of the slices placed in a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for name, x, y in re.findall(r"- (u_slice\d+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
        boxes.append((int(x) / units, int(y) / units))
    if not boxes:
        sys.exit(f"heat_map: no u_slice instance placed in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["congestion", "drop"])
    parser.add_argument("source")
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("out")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=int, default=2)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--block", default="126.36,114.48", help="width,height of the outlined blocks (um)")
    options = parser.parse_args()

    columns = int(options.width / BIN_UM) + 1
    rows = int(options.height / BIN_UM) + 1
    if options.kind == "congestion":
        bins, count = congestion_bins(options.source, columns, rows)
        full = 10.0
        worst = max(max(row) for row in bins)
        summary = f"{count} congested gcell edges, at most {worst:.0f} tracks over in a {BIN_UM:g} um bin"
    else:
        bins, count = drop_bins(options.source, columns, rows, options.supply)
        full = 0.02
        worst = max(max(row) for row in bins)
        summary = f"{count} instances, worst {100 * worst:.2f}% of {options.supply} V"

    pixels = []
    for row in reversed(range(rows)):
        line = [colour(bins[row][column] / full) for column in range(columns) for _ in range(options.scale)]
        pixels.extend([list(line) for _ in range(options.scale)])
    if options.def_file:
        width, height = (float(value) for value in options.block.split(","))
        image_height = rows * options.scale
        image_width = columns * options.scale
        def pixel(x, y):
            return int(x / BIN_UM * options.scale), image_height - 1 - int(y / BIN_UM * options.scale)
        for x, y in block_outlines(options.def_file):
            left, top = pixel(x, y + height)
            right, bottom = pixel(x + width, y)
            for column in range(max(0, left), min(image_width, right + 1)):
                for line in (top, bottom):
                    if 0 <= line < image_height:
                        pixels[line][column] = (255, 255, 255)
            for line in range(max(0, top), min(image_height, bottom + 1)):
                for column in (left, right):
                    if 0 <= column < image_width:
                        pixels[line][column] = (255, 255, 255)
    write_png(options.out, pixels, columns * options.scale, rows * options.scale)
    print(f"heat_map: {options.out}: {summary}")


if __name__ == "__main__":
    main()
