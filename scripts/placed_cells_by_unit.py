#!/usr/bin/env python3
# ----------------------------------------------------------------------
# placed_cells_by_unit.py  Placed cells of a DEF by unit
# ----------------------------------------------------------------------
"""Count the placed cells of a DEF by unit and by the step that added them.

Registers, latches and clock gates keep their unit's instance name in
front (u_occ., u_retire., ...); the logic that flat synthesis made has
plain numbered names and is counted as one group. Cells that layout
added are counted by their
name: hold buffers (hold*), clock tree cells (clkbuf*, clk_*), port
buffers (input*, output*) and other repair cells (rebuffer*, split*,
remap*, and the like). Taps and fill are left out. SRAM macros are
counted apart.

usage: placed_cells_by_unit.py FINAL.def
"""

import re
import sys

LEFT_OUT = re.compile(r"^(TAP|FILLER|DECAP|PHY_|WELLTAP)", re.I)
MACRO = re.compile(r"^fake")
LAYOUT_KINDS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_core_trunk|clk_ring_delay|clk_leaf_delay|hws_sram_clock_buffer)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan lockups and tie cells", re.compile(r"^(scan_lockup|jinju_hws_)")),
    ("repair", re.compile(r"^(rebuffer|split|remap|wire|max_length|max_cap|load_slew|gate_clone|clone|place|repair|buf|net)\d*")),
]
UNIT = re.compile(r"^(u_[a-z0-9_]+?)(?:_(?:lo|hi|even|odd|rec|cnt|rmw))?[.\\]")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    counts = {}
    macros = 0
    left_out = 0
    total = 0
    in_components = False
    with open(sys.argv[1]) as def_file:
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
                continue
            if MACRO.match(master):
                macros += 1
                continue
            total += 1
            kind = next((label for label, pattern in LAYOUT_KINDS if pattern.match(name)), None)
            if kind is None:
                unit = UNIT.match(name)
                kind = f"{unit.group(1)} registers" if unit else "logic from synthesis"
            counts[kind] = counts.get(kind, 0) + 1
    if total == 0:
        sys.exit("placed_cells_by_unit: no placed cell found in the DEF")
    for kind, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{kind:32s} {count:8d}")
    print(f"{'placed cells without taps and fill':32s} {total:8d}")
    print(f"{'SRAM macros':32s} {macros:8d}")
    print(f"{'taps and fill (left out)':32s} {left_out:8d}")


if __name__ == "__main__":
    main()
