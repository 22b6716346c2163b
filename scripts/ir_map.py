#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py  Static drop map of one rail from sign-off's voltages
# ----------------------------------------------------------------------
"""Draw the drop at every cell supply pin of one rail as a PNG.

usage: ir_map.py NET VOLTAGE_CSV CONFIG_TOML OUT_PNG [--run DIR]

DIR is the sign-off output folder of the analysis, by default the parent
of the CSV's folder. The supply voltage comes from the VDD solver log in
DIR/ir, and the level's name and power from DIR/report.json.

The colour runs from dark blue (no drop) through green and yellow to red
at the worst drop of the rail, with a scale in mV and in percent of the
supply. White crosses mark the rail's feed points from the sign-off
configuration, a ring marks the worst pin, and the die outline is the
bounding box of the pins. The worst drop is printed, so the caption can
quote it.
"""

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import klayout.db as db

PIXELS_PER_UM = 3
MARGIN = 6
TEXT_HEIGHT = 11
TEXT_BOLD = 6
SMALL_CAPS = 0.78
UNITS_PER_PIXEL = 64

TITLE_HEIGHT = 26
CAPTION_HEIGHT = 22
BAR_GAP = 44
BAR_WIDTH = 14
BAR_RIGHT = 48
TICK = 4
MARKER_RADIUS = 7

# Fill, taps and row ends share the worst node with the cell that draws
# the current, so a tie goes to that cell.
PHYSICAL = re.compile(r"FILLER_|TAP_|PHY_EDGE_ROW_")

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (90, 90, 90)


def fail(text):
    sys.exit(f"ir_map: {text}")


def colour(fraction):
    stops = [(0.0, (10, 20, 90)), (0.35, (20, 140, 200)), (0.6, (60, 200, 80)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# ======================================================================
# Inputs
# ======================================================================
def read_drops(path, net, supply):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Terminal"] != net:
                continue
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        fail(f"no {net} pins in {path}")
    return points


# The VSS log gives 0 V as its supply, so both rails take the VDD log's.
def read_supply(run):
    path = os.path.join(run, "ir", "VDD.log")
    if not os.path.isfile(path):
        fail(f"no solver log {path} for the supply voltage")
    with open(path) as handle:
        found = re.findall(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", handle.read(), re.M)
    if not found or float(found[-1]) <= 0:
        fail(f"{path} states no supply voltage")
    return float(found[-1])


def read_run(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report {path} for the power")
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        fail(f"{path} has no power_mw figure")
    return report.get("name", "jinju_hws"), power


# ======================================================================
# Raster and text
# ======================================================================
class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(WHITE * (width * height))

    def put(self, column, line, rgb):
        if 0 <= column < self.width and 0 <= line < self.height:
            offset = 3 * (line * self.width + column)
            self.pixels[offset:offset + 3] = bytes(rgb)

    def blend(self, column, line, rgb, alpha):
        if 0 <= column < self.width and 0 <= line < self.height:
            offset = 3 * (line * self.width + column)
            for index in range(3):
                old = self.pixels[offset + index]
                self.pixels[offset + index] = round(old + (rgb[index] - old) * alpha)

    def box(self, left, top, right, bottom, rgb):
        for line in range(top, bottom + 1):
            for column in range(left, right + 1):
                self.put(column, line, rgb)

    def frame(self, left, top, right, bottom, rgb):
        for column in range(left, right + 1):
            self.put(column, top, rgb)
            self.put(column, bottom, rgb)
        for line in range(top, bottom + 1):
            self.put(left, line, rgb)
            self.put(right, line, rgb)

    def ring(self, column, line, radius, width, rgb):
        for dy in range(-radius - width, radius + width + 1):
            for dx in range(-radius - width, radius + width + 1):
                if abs(math.hypot(dx, dy) - radius) <= width / 2:
                    self.put(column + dx, line + dy, rgb)

    # Text comes from the layout library's font as polygons, rasterized
    # with their coverage so that the glyphs stay legible at 11 pixels.
    def text(self, string, x, y, rgb, anchor="west"):
        generator = db.TextGenerator.default_generator()
        glyphs = font_text(string).transformed(db.ICplxTrans(TEXT_HEIGHT * UNITS_PER_PIXEL / generator.height()))
        glyphs = glyphs.sized(TEXT_BOLD)
        bbox = glyphs.bbox()
        if anchor == "west":
            left = x * UNITS_PER_PIXEL - bbox.left
        elif anchor == "east":
            left = x * UNITS_PER_PIXEL - bbox.right
        else:
            left = x * UNITS_PER_PIXEL - bbox.center().x
        up = (self.height - y) * UNITS_PER_PIXEL - bbox.center().y
        glyphs.move(round(left), round(up))

        bbox = glyphs.bbox()
        column0 = math.floor(bbox.left / UNITS_PER_PIXEL)
        row0 = math.floor(bbox.bottom / UNITS_PER_PIXEL)
        columns = math.ceil(bbox.right / UNITS_PER_PIXEL) - column0
        rows = math.ceil(bbox.top / UNITS_PER_PIXEL) - row0
        step = db.Vector(UNITS_PER_PIXEL, UNITS_PER_PIXEL)
        area = float(UNITS_PER_PIXEL * UNITS_PER_PIXEL)
        raster = glyphs.rasterize(db.Point(column0 * UNITS_PER_PIXEL, row0 * UNITS_PER_PIXEL),
                                  step, step, columns, rows)
        for row, values in enumerate(raster):
            for index, value in enumerate(values):
                if value > 0:
                    self.blend(column0 + index, self.height - 1 - row0 - row, rgb, min(value / area, 1.0))
        return bbox.width() / UNITS_PER_PIXEL

    def write_png(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[line * stride:(line + 1) * stride])
                       for line in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


# The font has capitals only, so lower case is set in small capitals to
# keep mV apart from MV.
def font_text(string):
    generator = db.TextGenerator.default_generator()
    small = db.ICplxTrans(SMALL_CAPS)
    region = db.Region()
    advance = 0
    for char in string:
        glyph = generator.glyph(ord(char.upper()))
        if char.islower():
            region += glyph.transformed(small).moved(advance, 0)
            advance += round(SMALL_CAPS * generator.width())
        else:
            region += glyph.moved(advance, 0)
            advance += generator.width()
    return region


def text_width(string):
    return Canvas(1, 1).text(string, 0, 0, BLACK)


# Tick labels from 0 up to top, fewer than count of them
def ticks(top, count):
    for step in ("0.05", "0.1", "0.2", "0.25", "0.5", "1", "2", "2.5", "5", "10", "20", "25", "50"):
        if top / float(step) < count:
            break
    decimals = len(step.partition(".")[2])
    return [(index * float(step), f"{index * float(step):.{decimals}f}")
            for index in range(int(top / float(step) + 1e-9) + 1)]


# ======================================================================
# Picture
# ======================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("net")
    parser.add_argument("voltages")
    parser.add_argument("config")
    parser.add_argument("picture")
    parser.add_argument("--run")
    args = parser.parse_args()
    run = args.run or os.path.dirname(os.path.dirname(os.path.abspath(args.voltages)))

    supply = read_supply(run)
    level, power = read_run(run)
    points = read_drops(args.voltages, args.net, supply)
    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"].get(args.net, [])
    if not sources:
        fail(f"no power.sources.{args.net} in {args.config}")

    # Grid of the worst drop per pixel, inside the die
    x_max = max(p[0] for p in points)
    y_max = max(p[1] for p in points)
    map_width = math.ceil(x_max * PIXELS_PER_UM) + 2 * MARGIN
    map_height = math.ceil(y_max * PIXELS_PER_UM) + 2 * MARGIN
    die_columns = map_width - 2 * MARGIN
    die_lines = map_height - 2 * MARGIN
    worst_x, worst_y, worst, worst_instance = max(points, key=lambda p: (p[2], not PHYSICAL.match(p[3])))
    if worst <= 0:
        fail(f"no drop on {args.net} in {args.voltages}")
    grid = [[None] * die_columns for _ in range(die_lines)]
    for x, y, drop, _ in points:
        column = min(int(x * PIXELS_PER_UM), die_columns - 1)
        line = max(die_lines - 1 - int(y * PIXELS_PER_UM), 0)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop

    # Gaps between pins take the value of the pin before them in their
    # row, and lines between rails that of the rail below, or above for
    # the lines under the lowest rail
    for line in grid:
        last = next((value for value in line if value is not None), None)
        for index, value in enumerate(line):
            last = value if value is not None else last
            line[index] = last
    nearest = None
    for index in range(die_lines - 1, -1, -1):
        if grid[index][0] is not None:
            nearest = grid[index]
        elif nearest is not None:
            grid[index] = nearest
    for index in range(die_lines):
        if grid[index][0] is not None:
            nearest = grid[index]
        else:
            grid[index] = nearest

    # Canvas: title, map, colour bar, caption
    bar_left = map_width + BAR_GAP
    width = bar_left + BAR_WIDTH + BAR_RIGHT
    height = TITLE_HEIGHT + map_height + CAPTION_HEIGHT
    canvas = Canvas(width, height)
    top = TITLE_HEIGHT + MARGIN
    for line, values in enumerate(grid):
        for column, value in enumerate(values):
            canvas.put(MARGIN + column, top + line, colour(value / worst))
    canvas.frame(MARGIN - 1, top - 1, MARGIN + die_columns, top + die_lines, BLACK)

    def pixel(x, y):
        return MARGIN + int(x * PIXELS_PER_UM), top + die_lines - 1 - int(y * PIXELS_PER_UM)

    for _, x, y in sources:
        column, line = pixel(x, y)
        for step in range(-4, 5):
            canvas.put(column + step, line, WHITE)
            canvas.put(column, line + step, WHITE)

    # Worst pin, with its drop in a box beside it, inside the die
    column, line = pixel(worst_x, worst_y)
    canvas.ring(column, line, MARKER_RADIUS, 4, BLACK)
    canvas.ring(column, line, MARKER_RADIUS, 2, WHITE)
    label = f"{1000 * worst:.2f} mV, {100 * worst / supply:.2f}%"
    label_width = math.ceil(text_width(label))
    label_left = column + MARKER_RADIUS + 6
    if label_left + label_width + 6 > MARGIN + die_columns:
        label_left = column - MARKER_RADIUS - 6 - label_width - 6
    label_line = min(max(line, top + TEXT_HEIGHT), top + die_lines - TEXT_HEIGHT)
    canvas.box(label_left, label_line - 8, label_left + label_width + 6, label_line + 8, WHITE)
    canvas.frame(label_left, label_line - 8, label_left + label_width + 6, label_line + 8, BLACK)
    canvas.text(label, label_left + 3, label_line, BLACK)

    # Colour bar in mV on its left and in percent of the supply on its right
    for line in range(die_lines):
        rgb = colour(1.0 - line / (die_lines - 1))
        for column in range(BAR_WIDTH):
            canvas.put(bar_left + column, top + line, rgb)
    canvas.frame(bar_left - 1, top - 1, bar_left + BAR_WIDTH, top + die_lines, BLACK)

    def bar_line(fraction):
        return top + round((die_lines - 1) * (1.0 - fraction))

    worst_mv = 1000 * worst
    for value, label in ticks(worst_mv, 9):
        line = bar_line(value / worst_mv)
        for step in range(TICK):
            canvas.put(bar_left - 2 - step, line, BLACK)
        canvas.text(label, bar_left - TICK - 4, line, BLACK, anchor="east")
    worst_percent = 100 * worst / supply
    for value, label in ticks(worst_percent, 9):
        line = bar_line(value / worst_percent)
        for step in range(TICK):
            canvas.put(bar_left + BAR_WIDTH + 1 + step, line, BLACK)
        canvas.text(label, bar_left + BAR_WIDTH + TICK + 4, line, BLACK)
    canvas.text("mV", bar_left - TICK - 4, TITLE_HEIGHT - 6, BLACK, anchor="east")
    canvas.text("%", bar_left + BAR_WIDTH + TICK + 4, TITLE_HEIGHT - 6, BLACK)

    canvas.text(f"{level}: static drop on {args.net} under the power virus, {power:.2f} mW",
                MARGIN, TITLE_HEIGHT // 2 - 2, BLACK)
    canvas.text(f"Drop in mV and in % of the {supply:.2f} V supply. Crosses: feed points. "
                f"Ring: worst pin, {worst_instance}.",
                MARGIN, height - CAPTION_HEIGHT // 2, GREY)

    canvas.write_png(args.picture)
    print(f"ir_map: {args.net} worst drop {1000 * worst:.2f} mV "
          f"({100 * worst / supply:.2f}% of {supply:.2f} V) at {worst_instance} over {len(points)} pins, "
          f"{len(sources)} feed points, {power:.2f} mW; {args.picture}")


if __name__ == "__main__":
    main()
