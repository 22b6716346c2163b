#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan_picture.py  Floorplan picture of the routed block
# ----------------------------------------------------------------------

import argparse
import collections
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db

KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram7_64x256.lef",
            "fakeram_256x64.lef", "fakeregfile_128x64.lef"]

# ======================================================================
# Units and colours
# ======================================================================
# Top-level instance of each unit, wrappers with their owner
UNITS = [
    ("doorbell", (148, 103, 189), ["u_doorbell"]),
    ("qsched",   (255, 127, 14),  ["u_qsched"]),
    ("qctx",     (23, 190, 207),  ["u_qctx", "u_qctx_rmw"]),
    ("fetch",    (220, 0, 220),   ["u_fetch"]),
    ("pktbuf",   (190, 180, 0),   ["u_pktbuf", "u_pktbuf_lo", "u_pktbuf_hi"]),
    ("parser",   (31, 119, 180),  ["u_parser"]),
    ("dep",      (140, 86, 75),   ["u_dep", "u_event_even", "u_event_odd"]),
    ("kdesc",    (230, 143, 172), ["u_kdesc", "u_kdesc_lo", "u_kdesc_hi"]),
    ("grid",     (0, 0, 128),     ["u_grid"]),
    ("occ",      (214, 39, 40),   ["u_occ"]),
    ("disp",     (255, 200, 0),   ["u_disp"]),
    ("retire",   (44, 160, 44),   ["u_retire", "u_retire_rec", "u_retire_cnt"]),
    ("cfg_ring", (0, 110, 110),   ["u_cfg_ring"]),
    ("cfg_regs", (128, 128, 0),   ["u_cfg_regs"]),
    ("mbist",    (0, 0, 0),       ["u_mbist"]),
]
UNIT_OF_INSTANCE = {instance: name for name, _, instances in UNITS for instance in instances}
UNIT_COLOUR = {name: colour for name, colour, _ in UNITS}

BUFFER_GREY = (190, 190, 190)
CLOCK_GREY = (130, 130, 130)
CLOCK_CELL = re.compile(r"clkbuf_|clk_core_trunk$|hws_sram_clock_buffer_|u_rst_core_sync\.|u_rst_ring_sync\.|u_[a-z]+_edge_reset\.")
BUFFER_CELL = re.compile(r"(hold|rebuffer|remap|load_slew|input|output)\d+$|jinju_hws_\d+$|scan_lockup_")

# Pin groups by port name
PIN_GROUPS = [
    ("AXI4 READ",  (0, 90, 170),   re.compile(r"m_axi_(ar|r)")),
    ("AXI4 WRITE", (170, 60, 0),   re.compile(r"m_axi_(aw|w|b)")),
    ("DOORBELL",   (110, 40, 150), re.compile(r"db_")),
    ("DISPATCH",   (170, 120, 0),  re.compile(r"disp_")),
    ("COMPLETION", (0, 130, 60),   re.compile(r"cmpl_")),
    ("RING",       (128, 0, 0),    re.compile(r"ring_")),
    ("CLK RST",    (60, 60, 60),   re.compile(r"clk_|rst_")),
    ("TEST",       (0, 110, 110),  re.compile(r"scan_|test_mode|bist_")),
]

# The scan chain crosses units, so its pins take no part in the vote
SCAN_PINS = {"SI", "SE"}
VOTE_ROUNDS = 40

# ======================================================================
# Picture geometry, in pixels
# ======================================================================
PICTURE_WIDTH = 800
SIDE_MARGIN = 8
EDGE_STRIP = 22
TICK = 5
LABEL_HEIGHT = 11
LEGEND_ROW = 17
LEGEND_COLUMNS = 6
CELL_GAIN = 2.2
MACRO_TINT = 0.3
TEXT_BOLD = 0.12

WHITE = (255, 255, 255)
DIE_MARGIN_FILL = (236, 236, 236)
OUTLINE = (40, 40, 40)
CORE_OUTLINE = (150, 150, 150)
REGION_OUTLINE = (0, 0, 0)
TEXT = (20, 20, 20)


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


# ======================================================================
# LEF sizes and classes
# ======================================================================
def read_lef(path, masters, sites):
    kind = name = pin = None
    properties = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
            elif words[0] in ("MACRO", "SITE") and len(words) > 1 and kind is None and not properties:
                kind, name = words[0], words[1]
                entry = {"class": "", "size": None, "outputs": set()}
            elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                if entry["size"] is None:
                    fail(f"{path}: {kind.lower()} {name} has no SIZE")
                (masters if kind == "MACRO" else sites)[name] = entry
                kind = name = None
            elif kind and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                entry["outputs"].add(pin)
            elif kind and not pin and words[0] == "CLASS":
                entry["class"] = " ".join(word for word in words[1:] if word != ";")
            elif kind and not pin and words[0] == "SIZE":
                entry["size"] = (float(words[1]), float(words[3]))


# ======================================================================
# DEF reader
# ======================================================================
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
POINT_PAIR = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.regions = []
        self.nets = []
        self.pin_statements = 0
        self.declared = {}


def read_def(path):
    design = Design()
    section = None
    statement = []
    net_open = False
    net_connections = []

    def close_statement(text):
        if section == "COMPONENTS":
            words = text.split()
            placement = PLACEMENT.search(text)
            if len(words) < 3 or placement is None:
                fail(f"{path}: unplaced or unreadable component: {text[:120]}")
            design.components.append((words[1], words[2], int(placement.group(2)),
                                      int(placement.group(3)), placement.group(4)))
        elif section == "PINS":
            words = text.split()
            design.pin_statements += 1
            use = re.search(r"\+\s*USE\s+(\w+)", text)
            if use and use.group(1) in ("POWER", "GROUND"):
                return
            placement = PLACEMENT.search(text)
            if placement is None:
                fail(f"{path}: unplaced pin: {text[:120]}")
            design.pins.append((words[1], int(placement.group(2)), int(placement.group(3))))
        elif section == "REGIONS":
            words = text.split()
            boxes = [tuple(int(value) for value in match) for match in POINT_PAIR.findall(text)]
            if not boxes:
                fail(f"{path}: region without a box: {text[:120]}")
            design.regions.append((words[1], boxes))

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # Section headers and header statements
            if section is None:
                words = stripped.split()
                if words[0] in ("COMPONENTS", "PINS", "REGIONS", "NETS", "SPECIALNETS", "VIAS",
                                "GROUPS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "TRACKS_SECTION"):
                    section = words[0]
                    if len(words) > 1 and words[1].isdigit():
                        design.declared[section] = int(words[1])
                    continue
                if words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    pair = POINT_PAIR.search(stripped)
                    if pair is None:
                        fail(f"{path}: DIEAREA is not one rectangle: {stripped}")
                    design.die = tuple(int(value) for value in pair.groups())
                elif words[0] == "ROW":
                    design.rows.append(words)
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "PINS", "REGIONS", "NETS"):
                continue

            # Nets: connections only, the routing is skipped
            if section == "NETS":
                if stripped.startswith("- "):
                    net_open = True
                    net_connections = []
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
                if net_open:
                    head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
                    net_connections.extend(CONNECTION.findall(head[0]))
                    if len(head) > 1:
                        design.nets.append(net_connections)
                        net_open = False
                continue

            statement.append(stripped)
            if stripped.endswith(";"):
                close_statement(" ".join(statement))
                statement = []

    if design.units is None or design.die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    found = {"COMPONENTS": len(design.components), "PINS": design.pin_statements,
             "REGIONS": len(design.regions), "NETS": len(design.nets)}
    for section, count in found.items():
        if design.declared.get(section, 0) != count:
            fail(f"{path}: {section} declares {design.declared.get(section, 0)}, {count} read")
    return design


def core_box(design, sites):
    boxes = []
    for words in design.rows:
        site = sites.get(words[2])
        if site is None:
            fail(f"row site {words[2]} is in no LEF")
        x, y = int(words[3]), int(words[4])
        count_x = count_y = 1
        step_x = step_y = 0
        if len(words) > 12 and words[6] == "DO" and words[10] == "STEP":
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
        width = round(site["size"][0] * design.units)
        height = round(site["size"][1] * design.units)
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    if not boxes:
        fail("the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def cell_box(master, x, y, orient, units):
    width = round(master["size"][0] * units)
    height = round(master["size"][1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# ======================================================================
# Unit of every standard cell
# ======================================================================
def classify(design, masters):
    kinds = []
    for name, master_name, _, _, _ in design.components:
        master = masters.get(master_name)
        if master is None:
            fail(f"master {master_name} of {name} is in no LEF")
        lef_class = master["class"]
        top = name.split(".", 1)[0] if "." in name else None
        if lef_class.startswith("BLOCK"):
            kinds.append(("macro", UNIT_OF_INSTANCE.get(top)))
        elif lef_class in ("CORE SPACER", "CORE WELLTAP") or lef_class.startswith("ENDCAP"):
            kinds.append(("physical", None))
        elif CLOCK_CELL.match(name):
            kinds.append(("clock", None))
        elif top is not None:
            if top not in UNIT_OF_INSTANCE:
                fail(f"instance {name} belongs to no known unit ({top})")
            kinds.append(("unit", UNIT_OF_INSTANCE[top]))
        elif BUFFER_CELL.match(name):
            kinds.append(("buffer", None))
        else:
            kinds.append(("logic", None))
    return kinds


# Logic cells carry no unit in their flat names. A gate takes the unit
# of the registers and macros it feeds, the nearest first, and a gate
# that feeds only ports takes the unit of its drivers.
def vote_units(design, kinds, masters):
    index = {name: number for number, (name, *_rest) in enumerate(design.components)}
    label = [unit for _, unit in kinds]
    open_cells = {number for number, (kind, _) in enumerate(kinds) if kind in ("logic", "buffer")}
    takes_part = open_cells | {number for number, (_, unit) in enumerate(kinds) if unit}
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for connections in design.nets:
        sources, sinks = [], []
        for instance, pin in connections:
            if instance == "PIN":
                continue
            number = index.get(instance)
            if number is None:
                fail(f"a net connects {instance}, which is no component")
            if number not in takes_part or pin in SCAN_PINS:
                continue
            master = masters[design.components[number][1]]
            (sources if pin in master["outputs"] else sinks).append(number)
        for source in sources:
            loads[source].extend(sinks)
            for sink in sinks:
                drivers[sink].append(source)

    for neighbours in (loads, drivers):
        for _ in range(VOTE_ROUNDS):
            decided = {}
            for number in open_cells:
                votes = collections.Counter(label[other] for other in neighbours[number] if label[other])
                if votes:
                    decided[number] = max(sorted(votes), key=votes.get)
            if not decided:
                break
            for number, unit in decided.items():
                label[number] = unit
            open_cells -= decided.keys()
    return label


# ======================================================================
# Raster and text
# ======================================================================
class Canvas:
    def __init__(self, width, height, pixel):
        self.width, self.height, self.pixel = width, height, pixel
        self.red = [float(WHITE[0])] * (width * height)
        self.green = [float(WHITE[1])] * (width * height)
        self.blue = [float(WHITE[2])] * (width * height)

    def coverage(self, region):
        """Yield (offset, fraction) of every pixel the region touches."""
        if region.is_empty():
            return
        box = region.bbox()
        column0 = max(0, box.left // self.pixel)
        line0 = max(0, box.bottom // self.pixel)
        column1 = min(self.width, -(-box.right // self.pixel))
        line1 = min(self.height, -(-box.top // self.pixel))
        if column1 <= column0 or line1 <= line0:
            return
        area = float(self.pixel * self.pixel)
        rows = region.rasterize(db.Point(column0 * self.pixel, line0 * self.pixel),
                                db.Vector(self.pixel, self.pixel), db.Vector(self.pixel, self.pixel),
                                column1 - column0, line1 - line0)
        for line, row in enumerate(rows):
            base = (self.height - 1 - line0 - line) * self.width + column0
            for column, value in enumerate(row):
                if value > 0:
                    yield base + column, min(value / area, 1.0)

    def paint(self, region, colour):
        for offset, alpha in self.coverage(region):
            self.red[offset] += (colour[0] - self.red[offset]) * alpha
            self.green[offset] += (colour[1] - self.green[offset]) * alpha
            self.blue[offset] += (colour[2] - self.blue[offset]) * alpha

    def paint_cells(self, layers):
        size = self.width * self.height
        sums = [[0.0] * size for _ in range(4)]
        for region, colour in layers:
            for offset, fraction in self.coverage(region):
                sums[0][offset] += fraction * colour[0]
                sums[1][offset] += fraction * colour[1]
                sums[2][offset] += fraction * colour[2]
                sums[3][offset] += fraction

        # Cell rows are finer than a pixel and fill lies between the cells,
        # so the sums are smoothed over 3 x 3 pixels and the coverage is
        # raised by a gain, to show each unit as one even area.
        for plane in sums:
            for step in (1, self.width):
                smooth = plane[:]
                for offset in range(step, size - step):
                    smooth[offset] = 0.25 * plane[offset - step] + 0.5 * plane[offset] + 0.25 * plane[offset + step]
                plane[:] = smooth
        red, green, blue, cover = sums
        for offset in range(size):
            fraction = cover[offset]
            if fraction > 0.01:
                alpha = min(1.0, CELL_GAIN * fraction)
                self.red[offset] += (red[offset] / fraction - self.red[offset]) * alpha
                self.green[offset] += (green[offset] / fraction - self.green[offset]) * alpha
                self.blue[offset] += (blue[offset] / fraction - self.blue[offset]) * alpha

    def write_png(self, path):
        raw = bytearray()
        for line in range(self.height):
            raw.append(0)
            for offset in range(line * self.width, (line + 1) * self.width):
                raw.extend((round(self.red[offset]), round(self.green[offset]), round(self.blue[offset])))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            out.write(chunk(b"IEND", b""))


def text(string, x, y, pixel, anchor="centre", vertical=False):
    """Text region with its anchor point at (x, y) in pixels."""
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(string, 0.001, LABEL_HEIGHT * pixel / (1000.0 * generator.dheight()))
    glyphs = glyphs.sized(round(TEXT_BOLD * pixel))
    if vertical:
        glyphs.transform(db.Trans(db.Trans.R90))
    box = glyphs.bbox()
    if anchor == "centre":
        left = round(x * pixel) - box.center().x
    elif anchor == "west":
        left = round(x * pixel) - box.left
    else:
        left = round(x * pixel) - box.right
    return glyphs.moved(db.Vector(left, round(y * pixel) - box.center().y))


def text_width(string):
    return text(string, 0, 0, 1000).bbox().width() / 1000


def spread(centres, lengths, gap):
    """Move labels along an edge apart until none overlaps the next."""
    placed = []
    for centre, length in zip(centres, lengths):
        if placed:
            centre = max(centre, placed[-1][0] + (placed[-1][1] + length) / 2 + gap)
        placed.append((centre, length))
    return [centre for centre, _ in placed]


def frame(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


# ======================================================================
# Picture
# ======================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default=os.environ.get("HWS_DEF"))
    parser.add_argument("picture", nargs="?", default=os.environ.get("HWS_PICTURE"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()
    if not args.def_file or not args.picture:
        fail("give the DEF and the picture, as arguments or in HWS_DEF and HWS_PICTURE")
    if not os.path.isfile(args.def_file):
        fail(f"no DEF {args.def_file}")
    started = time.time()

    masters, sites = {}, {}
    for lef in KIT_LEFS:
        path = os.path.join(args.lef_dir, lef)
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        read_lef(path, masters, sites)
    design = read_def(args.def_file)
    kinds = classify(design, masters)
    labels = vote_units(design, kinds, masters)

    # Pins by group and edge
    die_x0, die_y0, die_x1, die_y1 = design.die
    pins = []
    for name, x, y in design.pins:
        group = next((entry for entry in PIN_GROUPS if entry[2].match(name)), None)
        if group is None:
            fail(f"pin {name} is in no pin group")
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        pins.append((group, min(distances, key=distances.get), x, y))
    side_width = {side: max([text_width(group[0]) for group, edge, _, _ in pins if edge == side], default=0)
                  for side in ("west", "east")}
    west_margin = max(SIDE_MARGIN, round(side_width["west"]) + TICK + 8)
    east_margin = max(SIDE_MARGIN, round(side_width["east"]) + TICK + 8)

    # Canvas size and die placement
    pixel = -(-(die_x1 - die_x0) // (PICTURE_WIDTH - west_margin - east_margin))
    die_height_px = -(-(die_y1 - die_y0) // pixel)
    legend_rows = -(-(len(UNITS) + 3) // LEGEND_COLUMNS)
    legend_height = legend_rows * LEGEND_ROW + 6
    height = legend_height + 2 * EDGE_STRIP + die_height_px
    canvas = Canvas(PICTURE_WIDTH, height, pixel)
    shift = db.Vector(west_margin * pixel - die_x0, (legend_height + EDGE_STRIP) * pixel - die_y0)

    def place(box):
        return db.Box(box.left + shift.x, box.bottom + shift.y, box.right + shift.x, box.top + shift.y)

    def snap(box):
        return db.Box(*(round(value / pixel) * pixel for value in (box.left, box.bottom, box.right, box.top)))

    die = snap(place(db.Box(*design.die)))
    core = snap(place(db.Box(*core_box(design, sites))))
    canvas.paint(db.Region(die), DIE_MARGIN_FILL)
    canvas.paint(db.Region(core), WHITE)

    # Standard cells by unit
    regions = collections.defaultdict(db.Region)
    macros = []
    named = collections.Counter()
    by_nets = collections.Counter()
    others = collections.Counter()
    for (name, master_name, x, y, orient), (kind, unit), label in zip(design.components, kinds, labels):
        box = place(cell_box(masters[master_name], x, y, orient, design.units))
        if kind == "macro":
            macros.append((name, unit, box))
        elif kind == "physical":
            others["taps and fill, not drawn"] += 1
        elif kind == "clock":
            regions["clock"].insert(box)
            others["clock tree and reset synchronizers"] += 1
        elif kind == "buffer":
            regions["buffer"].insert(box)
            others["hold, repair and port buffers"] += 1
        elif kind == "unit":
            regions[unit].insert(box)
            named[unit] += 1
        elif label is not None:
            regions[label].insert(box)
            by_nets[label] += 1
        else:
            regions["buffer"].insert(box)
            others["logic of no unit"] += 1
    layers = [(regions[name], colour) for name, colour, _ in UNITS]
    layers += [(regions["buffer"], BUFFER_GREY), (regions["clock"], CLOCK_GREY)]
    canvas.paint_cells(layers)

    # Fences, each named at its upper left corner where it is wide enough
    for name, boxes in design.regions:
        for x0, y0, x1, y1 in boxes:
            box = snap(place(db.Box(x0, y0, x1, y1)))
            canvas.paint(frame(box, round(1.5 * pixel)), REGION_OUTLINE)
            caption = name.replace("_", " ").upper()
            if box.width() / pixel > text_width(caption) + 8:
                canvas.paint(text(caption, box.left / pixel + 4, box.top / pixel - 3 - LABEL_HEIGHT / 2, pixel,
                                  anchor="west"), REGION_OUTLINE)

    # Macros with their names
    for name, unit, box in macros:
        colour = UNIT_COLOUR.get(unit, (160, 160, 160))
        tint = tuple(round(255 - MACRO_TINT * (255 - value)) for value in colour)
        box = snap(box)
        canvas.paint(db.Region(box), tint)
        canvas.paint(frame(box, pixel), OUTLINE)
        caption = name.split(".", 1)[0].removeprefix("u_").replace("_", " ")
        vertical = box.width() / pixel < text_width(caption) + 4 < box.height() / pixel
        canvas.paint(text(caption, box.center().x / pixel, box.center().y / pixel, pixel,
                          vertical=vertical), TEXT)

    canvas.paint(frame(core, pixel), CORE_OUTLINE)
    canvas.paint(frame(die, pixel), OUTLINE)

    # Pin marks, and one label per group and edge
    spans = collections.defaultdict(list)
    tick = TICK * pixel
    for group, side, x, y in pins:
        point = db.Point(x + shift.x, y + shift.y)
        if side == "west":
            mark = db.Box(die.left - tick, point.y - pixel // 2, die.left, point.y + pixel // 2)
        elif side == "east":
            mark = db.Box(die.right, point.y - pixel // 2, die.right + tick, point.y + pixel // 2)
        elif side == "south":
            mark = db.Box(point.x - pixel // 2, die.bottom - tick, point.x + pixel // 2, die.bottom)
        else:
            mark = db.Box(point.x - pixel // 2, die.top, point.x + pixel // 2, die.top + tick)
        canvas.paint(db.Region(mark), group[1])
        spans[side, group[0], group[1]].append((point.y if side in ("west", "east") else point.x) / pixel)
    for side in ("north", "south", "west", "east"):
        groups = sorted(((min(positions) + max(positions)) / 2, group, colour)
                        for (edge, group, colour), positions in spans.items() if edge == side)
        along = [LABEL_HEIGHT if side in ("west", "east") else text_width(group) for _, group, _ in groups]
        for (_, group, colour), middle in zip(groups, spread([g[0] for g in groups], along, 6)):
            if side == "north":
                label = text(group, middle, die.top / pixel + TICK + 2 + LABEL_HEIGHT / 2, pixel)
            elif side == "south":
                label = text(group, middle, die.bottom / pixel - TICK - 2 - LABEL_HEIGHT / 2, pixel)
            elif side == "west":
                label = text(group, die.left / pixel - TICK - 3, middle, pixel, anchor="east")
            else:
                label = text(group, die.right / pixel + TICK + 3, middle, pixel, anchor="west")
            canvas.paint(label, colour)

    # Legend
    entries = [(name.upper(), colour, "fill") for name, colour, _ in UNITS]
    entries += [("BUFFERS, TIES", BUFFER_GREY, "fill"), ("CLOCK, RESET", CLOCK_GREY, "fill"),
                ("FENCE", REGION_OUTLINE, "frame")]
    column_width = PICTURE_WIDTH // LEGEND_COLUMNS
    for number, (caption, colour, style) in enumerate(entries):
        x = 10 + (number % LEGEND_COLUMNS) * column_width
        y = legend_height - 3 - LEGEND_ROW * (number // LEGEND_COLUMNS) - LEGEND_ROW / 2
        swatch = db.Box(round(x * pixel), round((y - 5) * pixel), round((x + 14) * pixel), round((y + 5) * pixel))
        canvas.paint(db.Region(swatch) if style == "fill" else frame(swatch, round(1.5 * pixel)), colour)
        canvas.paint(text(caption, x + 19, y, pixel, anchor="west"), TEXT)

    # Counts, so that a short read shows
    print(f"floorplan_picture: {'unit':10s} {'named':>7s} {'by nets':>8s} {'drawn':>7s}")
    for name, _, _ in UNITS:
        print(f"floorplan_picture: {name:10s} {named[name]:7d} {by_nets[name]:8d} "
              f"{named[name] + by_nets[name]:7d}")
    for key, value in others.items():
        print(f"floorplan_picture: {key} {value}")
    print(f"floorplan_picture: pins " + ", ".join(
        f"{side} {sum(1 for _, edge, _, _ in pins if edge == side)}" for side in ("north", "south", "west", "east")))
    drawn = sum(named.values()) + sum(by_nets.values())
    if not macros or drawn == 0:
        fail(f"{drawn} unit cells and {len(macros)} macros, no picture written")
    canvas.write_png(args.picture)
    print(f"floorplan_picture: {drawn} unit cells and {len(macros)} macros drawn in "
          f"{time.time() - started:.1f} s, {PICTURE_WIDTH} x {height} px, {args.picture}")


if __name__ == "__main__":
    main()
