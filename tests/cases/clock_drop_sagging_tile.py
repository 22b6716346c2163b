#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_drop_sagging_tile.py  Voltage files with one tile 10 mV lower
# ----------------------------------------------------------------------
"""Copy an IR folder's voltage files with VDD 10 mV lower in one tile.

The tile is 10 um square, centred on the first clock tree buffer
(clkbuf_*) of VDD.voltage.csv, as under a strap that lost its vias. Every
pin in it loses 10 mV, which takes that buffer past the clock-cell limit,
so the clock-cell drop check must fail on the copy.

usage: clock_drop_sagging_tile.py IR_DIR OUT_DIR
then:  make own-clock-drop DROP_IR_DIR=OUT_DIR
"""

import csv
import pathlib
import shutil
import sys

SAG = 0.010
HALF_TILE = 5.0


def main():
    source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    shutil.copy(source / "VSS.voltage.csv", target / "VSS.voltage.csv")

    with open(source / "VDD.voltage.csv", newline="") as file:
        rows = list(csv.reader(file))
    header = [name.strip().lower() for name in rows[0]]
    name, x, y, volts = (header.index(key) for key in
                         ("instance", "x location", "y location", "voltage"))
    centre = next((row for row in rows[1:] if row[name].startswith("clkbuf")), None)
    if centre is None:
        sys.exit(f"clock_drop_sagging_tile: no clkbuf instance in {source / 'VDD.voltage.csv'}")
    cx, cy = float(centre[x]), float(centre[y])

    lowered = 0
    for row in rows[1:]:
        if abs(float(row[x]) - cx) <= HALF_TILE and abs(float(row[y]) - cy) <= HALF_TILE:
            row[volts] = f"{float(row[volts]) - SAG:.6f}"
            lowered += 1
    with open(target / "VDD.voltage.csv", "w", newline="") as file:
        csv.writer(file).writerows(rows)
    print(f"clock_drop_sagging_tile: {lowered} VDD pins around {centre[name]} "
          f"({cx:.1f}, {cy:.1f}) lowered by {1000 * SAG:.0f} mV")


if __name__ == "__main__":
    main()
