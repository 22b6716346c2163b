#!/usr/bin/env python3
# ----------------------------------------------------------------------
# placed_cells_by_unit.py  Placed cells of a DEF by unit
# ----------------------------------------------------------------------
"""Count the placed cells of a DEF by unit and by the step that added them.

Registers, latches and clock gates keep their unit's instance name in
front (u_occ., u_retire., ...); the logic that flat synthesis made has
plain numbered names and is counted as one group. Cells that layout
added are counted by their name: hold buffers (hold*), clock tree cells
(clkbuf*, clk_*), port buffers (input*, output*, and port_buffer* put
back behind ports after global placement), scan lockups and tie cells,
and other repair cells (rebuffer*, split*, remap*, and the like). Taps
and fill are left out. SRAM macros are counted apart.

With --units the logic is split by unit as well, from the connections
of the final netlist, which must hold every cell of the DEF. SRAMs count
as cells of their unit. A logic cell takes the unit that most of the
cells it drives belong to, scan enable and scan input pins left aside,
and this is repeated until no cell changes; a cell still open then
takes the unit of most of its drivers, in the same way. Ties go to the
first unit name in alphabetical order. Cells that layout added pass
units on but are counted by kind.

usage: placed_cells_by_unit.py [--units NETLIST.v] FINAL.def
"""

import re
import sys
from collections import Counter, defaultdict

LEFT_OUT = re.compile(r"^(TAP|FILLER|DECAP|PHY_|WELLTAP)", re.I)
MACRO = re.compile(r"^fake")
LAYOUT_KINDS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_core_trunk|clk_ring_delay|clk_leaf_delay|hws_sram_clock_buffer)")),
    ("port buffers", re.compile(r"^(input|output|port_buffer)\d+$")),
    ("scan lockups and tie cells", re.compile(r"^(scan_lockup|jinju_hws_)")),
    ("repair", re.compile(r"^(rebuffer|split|remap|wire|max_length|max_cap|load_slew|gate_clone|clone|place|repair|buf|net)\d*")),
]
LAYOUT_LABELS = {label for label, _ in LAYOUT_KINDS}
UNIT = re.compile(r"^(u_[a-z0-9_]+?)(?:_(?:lo|hi|even|odd|rec|cnt|rmw))?[.\\]")

# ----------------------------------------------------------------------
# Units and table rows
# ----------------------------------------------------------------------
# The event banks belong to the dependency tracker, and the ring reset
# synchronizer to the ring node.
UNIT_ALIASES = {"u_event": "u_dep", "u_rst_ring_sync": "u_cfg_ring"}
UNIT_ROWS = [
    ("Occupancy", ["u_occ"]),
    ("Queue state, scheduler, doorbell", ["u_qsched", "u_doorbell", "u_qctx"]),
    ("Retire", ["u_retire"]),
    ("Parser and slot free list", ["u_parser"]),
    ("MBIST", ["u_mbist"]),
    ("Fetch, packet buffer control, AXI slices", ["u_fetch", "u_pktbuf"]),
    ("Dependency tracker and wake", ["u_dep"]),
    ("Grid partitioner, dispatch", ["u_grid", "u_disp", "u_kdesc"]),
    ("Configuration ring, registers, crossing", ["u_cfg_ring", "u_cfg_regs", "u_rst_core_sync"]),
]
LAYOUT_ROWS = [
    ("Clock tree", ["clock tree"]),
    ("Hold and repair buffers", ["hold buffers", "repair"]),
    ("Port buffers, lockup latches, tie cells", ["port buffers", "scan lockups and tie cells"]),
]

# ----------------------------------------------------------------------
# Netlist connections
# ----------------------------------------------------------------------
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
SCAN_PINS = {"SI", "SE"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_def(path):
    cells = {}
    macros = []
    left_out = 0
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            line = line.lstrip()
            if not in_components or not line.startswith("- "):
                continue
            name, master = line.split()[1:3]
            name = name.replace("\\", "")
            if LEFT_OUT.match(master):
                left_out += 1
            elif MACRO.match(master):
                macros.append(name)
            else:
                cells[name] = kind_of(name)
    return cells, macros, left_out


def kind_of(name):
    kind = next((label for label, pattern in LAYOUT_KINDS if pattern.match(name)), None)
    if kind is None:
        unit = UNIT.match(name)
        kind = f"{unit.group(1)} registers" if unit else "logic from synthesis"
    return kind


def unit_of(name):
    unit = UNIT.match(name)
    return UNIT_ALIASES.get(unit.group(1), unit.group(1)) if unit else None


def read_netlist(path, names):
    text = open(path).read()
    drivers_of_net = defaultdict(list)
    inputs = []
    for _, name, pins in INSTANCE.findall(text[text.find(");"):]):
        name = name.lstrip("\\").replace("\\", "")
        if name not in names:
            continue
        names.discard(name)
        for pin, value in PIN.findall(pins):
            nets = value.strip("{}").split(",") if value.startswith("{") else [value]
            for net in (net.strip() for net in nets):
                if pin in OUTPUT_PINS:
                    drivers_of_net[net].append(name)
                elif pin not in SCAN_PINS:
                    inputs.append((name, net))
    if names:
        sys.exit(f"placed_cells_by_unit: {len(names)} cells of the DEF not in {path}, first {sorted(names)[0]}")

    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, net in inputs:
        for driver in drivers_of_net.get(net, []):
            loads[driver].append(name)
            drivers[name].append(driver)
    return loads, drivers


# ----------------------------------------------------------------------
# Unit of every logic cell
# ----------------------------------------------------------------------
def assign_units(units, open_cells, neighbours):
    while True:
        decided = {}
        for name in open_cells:
            votes = Counter(units[other] for other in neighbours.get(name, []) if other in units)
            if votes:
                decided[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not decided:
            return open_cells
        units.update(decided)
        open_cells = [name for name in open_cells if name not in decided]


def print_units(cells, macros, netlist):
    named = macros + [name for name, kind in cells.items() if kind.endswith(" registers")]
    units = {name: unit_of(name) for name in named if unit_of(name)}
    loads, drivers = read_netlist(netlist, set(cells) | set(macros))
    open_cells = [name for name in cells if name not in units]
    open_cells = assign_units(units, open_cells, loads)
    open_cells = assign_units(units, open_cells, drivers)

    registers = Counter()
    placed = Counter()
    for name, kind in cells.items():
        group = units.get(name, "no unit") if kind not in LAYOUT_LABELS else kind
        placed[group] += 1
        if kind.endswith(" registers"):
            registers[group] += 1
    other_rows = LAYOUT_ROWS + [("Logic without a unit", ["no unit"])]
    missing = set(placed) - {group for _, groups in UNIT_ROWS + other_rows for group in groups}
    if missing:
        sys.exit(f"placed_cells_by_unit: no table row for {', '.join(sorted(missing))}")

    print(f"{'Unit':44s} {'Registers':>10s} {'Placed':>8s}")
    for label, groups in UNIT_ROWS:
        print(f"{label:44s} {sum(registers[group] for group in groups):10d} {sum(placed[group] for group in groups):8d}")
    for label, groups in other_rows:
        if sum(placed[group] for group in groups):
            print(f"{label:44s} {'':10s} {sum(placed[group] for group in groups):8d}")
    print(f"{'Total':44s} {sum(registers.values()):10d} {sum(placed.values()):8d}")


def print_origins(cells, macros, left_out):
    counts = Counter(cells.values())
    for kind, count in counts.most_common():
        print(f"{kind:32s} {count:8d}")
    print(f"{'placed cells without taps and fill':32s} {len(cells):8d}")
    print(f"{'SRAM macros':32s} {len(macros):8d}")
    print(f"{'taps and fill (left out)':32s} {left_out:8d}")


def main():
    args = sys.argv[1:]
    if "-h" in args or "--help" in args:
        print(__doc__.strip())
        return
    netlist = None
    if "--units" in args:
        index = args.index("--units")
        netlist = args[index + 1] if index + 1 < len(args) else None
        del args[index:index + 2]
    if len(args) != 1 or (netlist is None and "--units" in sys.argv):
        sys.exit(__doc__)

    cells, macros, left_out = read_def(args[0])
    if not cells:
        sys.exit("placed_cells_by_unit: no placed cell found in the DEF")
    if netlist:
        print_units(cells, macros, netlist)
    else:
        print_origins(cells, macros, left_out)


if __name__ == "__main__":
    main()
