#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py  Static drop map of one rail from sign-off's voltages
# ----------------------------------------------------------------------
"""Draw the drop at every cell supply pin of one rail as a PNG.

usage: ir_map.py NET VOLTAGE_CSV CONFIG_TOML OUT_PNG [--supply 0.70]

The colour runs from dark blue (no drop) through green and yellow to red
at the worst drop of the rail. White crosses mark the rail's feed points
from the sign-off configuration, and the die outline is the bounding box
of the pins. The worst drop is printed, so the caption can quote it.
"""

import argparse
import csv
import math
import struct
import sys
import tomllib
import zlib

PIXELS_PER_UM = 3
MARGIN = 6


def colour(fraction):
    stops = [(0.0, (10, 20, 90)), (0.35, (20, 140, 200)), (0.6, (60, 200, 80)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("net")
    parser.add_argument("voltages")
    parser.add_argument("config")
    parser.add_argument("picture")
    parser.add_argument("--supply", type=float, default=0.70)
    args = parser.parse_args()

    # Drop at each supply pin
    points = []
    with open(args.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Terminal"] != args.net:
                continue
            voltage = float(row["Voltage"])
            drop = args.supply - voltage if args.net == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map: no {args.net} pins in {args.voltages}")

    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"].get(args.net, [])
    if not sources:
        sys.exit(f"ir_map: no power.sources.{args.net} in {args.config}")

    # Grid of the worst drop per pixel
    x_max = max(p[0] for p in points)
    y_max = max(p[1] for p in points)
    width = math.ceil(x_max * PIXELS_PER_UM) + 2 * MARGIN
    height = math.ceil(y_max * PIXELS_PER_UM) + 2 * MARGIN
    worst = max(p[2] for p in points)
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = MARGIN + int(x * PIXELS_PER_UM)
        line = height - 1 - MARGIN - int(y * PIXELS_PER_UM)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop

    # Gaps between pins take the value of the pin before them in their
    # row, and lines between rails that of the rail below
    rows = []
    for line in grid:
        last = None
        filled = []
        for value in line:
            last = value if value is not None else last
            filled.append(last)
        first = next((value for value in filled if value is not None), None)
        rows.append([first if value is None else value for value in filled])
    below = None
    for index in range(len(rows) - 1, -1, -1):
        if any(value is not None for value in rows[index]):
            below = rows[index]
        elif below is not None:
            rows[index] = list(below)
    pixels = []
    for line in rows:
        row = []
        for value in line:
            row.extend(colour(value / worst) if value is not None and worst > 0 else (0, 0, 0))
        pixels.append(row)

    # Die outline and feed points
    def put(column, line, rgb):
        if 0 <= column < width and 0 <= line < height:
            pixels[line][3 * column:3 * column + 3] = rgb

    for column in range(MARGIN, width - MARGIN):
        put(column, MARGIN, (255, 255, 255))
        put(column, height - 1 - MARGIN, (255, 255, 255))
    for line in range(MARGIN, height - MARGIN):
        put(MARGIN, line, (255, 255, 255))
        put(width - 1 - MARGIN, line, (255, 255, 255))
    for _, x, y in sources:
        column = MARGIN + int(x * PIXELS_PER_UM)
        line = height - 1 - MARGIN - int(y * PIXELS_PER_UM)
        for step in range(-4, 5):
            put(column + step, line, (255, 255, 255))
            put(column, line + step, (255, 255, 255))

    write_png(args.picture, width, height, pixels)
    print(f"ir_map: {args.net} worst drop {1000 * worst:.2f} mV "
          f"({100 * worst / args.supply:.2f}% of {args.supply:.2f} V) over {len(points)} pins, "
          f"{len(sources)} feed points; {args.picture}")


if __name__ == "__main__":
    main()
