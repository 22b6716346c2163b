#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_timing_table.py  Timing before and after the ECO, as a table
# ----------------------------------------------------------------------
"""Reads the summary lines of the timing reports of flow/views_timing.tcl
for the frozen and the ECO database and prints one row a mode and corner.
It judges nothing, and stops when a report or a summary line is missing."""

import argparse
import re
import sys

FIELDS = (
    ("setup", re.compile(r"^Setup WNS:\s+(-?[\d.]+) ps$")),
    ("hold", re.compile(r"^Hold WNS:\s+(-?[\d.]+) ps$")),
    ("pick", re.compile(r"^Pick loop:\s+setup (-?[\d.]+|none) ps, hold (-?[\d.]+|none) ps$")),
    ("disp", re.compile(r"^disp_\*:\s+setup (-?[\d.]+|none) ps, hold (-?[\d.]+|none) ps$")),
)


def summary(path):
    values = {}
    try:
        with open(path) as report:
            head = [next(report, "").rstrip("\n") for _ in range(10)]
    except OSError as error:
        sys.exit(f"eco_timing_table: {error}")
    for name, pattern in FIELDS:
        for line in head:
            match = pattern.match(line)
            if match:
                values[name] = match.groups()
                break
        else:
            sys.exit(f"eco_timing_table: no '{name}' line in {path}")
    return values


def cell(before, after):
    return f"{before} / {after}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--modes", default="func shift bist")
    parser.add_argument("--corners", default="ss tt ff")
    args = parser.parse_args()

    header = ("Mode", "Corner", "Setup WNS", "Hold WNS", "Pick loop setup", "Pick loop hold",
              "disp_* setup", "disp_* hold")
    rows = [header]
    for mode in args.modes.split():
        for corner in args.corners.split():
            before = summary(f"{args.folder}/frozen_{mode}_{corner}.rpt")
            after = summary(f"{args.folder}/eco_{mode}_{corner}.rpt")
            row = [mode, corner,
                   cell(before["setup"][0], after["setup"][0]),
                   cell(before["hold"][0], after["hold"][0])]
            for name in ("pick", "disp"):
                for index in (0, 1):
                    row.append(cell(before[name][index], after[name][index]))
            rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print("Slack in ps, frozen database / ECO database")
    return 0


if __name__ == "__main__":
    sys.exit(main())
