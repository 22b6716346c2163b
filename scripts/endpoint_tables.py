#!/usr/bin/env python3
# ----------------------------------------------------------------------
# endpoint_tables.py  Endpoint timing runs as reStructuredText tables
# ----------------------------------------------------------------------
"""Prints the tables of the runs that scripts/endpoint_timing.tcl wrote
under one folder. It judges nothing, and stops when a run's file is
missing."""

import argparse
import csv
import os
import sys
from collections import Counter, OrderedDict

READERS = OrderedDict((("layout", "layout tool"), ("openroad", "OpenROAD")))
GROUP_ORDER = ("reg2reg", "in2reg", "reg2out", "in2out", "crossing", "clock_gate", "reset", "async")


def read_summary(folder):
    """Keys once each, and the worst path of each group under groups"""
    path = os.path.join(folder, "summary.txt")
    values = {"groups": OrderedDict()}
    try:
        with open(path) as summary:
            for line in summary:
                if not line.strip():
                    continue
                key, value = line.rstrip("\n").split(None, 1)
                if key == "group_worst":
                    group, slack_value, start, end = value.split()
                    values["groups"][group] = (float(slack_value), start, end)
                else:
                    values[key] = value
    except OSError as error:
        sys.exit(f"endpoint_tables: {error}")
    return values


def read_tsv(folder, name, header=True):
    path = os.path.join(folder, name)
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        sys.exit(f"endpoint_tables: {error}")
    return (rows[0], rows[1:]) if header else (None, rows)


def read_paths(folder, name="paths.tsv"):
    """Path lines with their stages, in file order"""
    _, rows = read_tsv(folder, name, header=False)
    paths = OrderedDict()
    for row in rows:
        if row[0] == "path":
            label, slack, group, start, start_unit, end, end_unit = row[1:8]
            paths[label] = dict(slack=float(slack), group=group, start=start, start_unit=start_unit,
                                end=end, end_unit=end_unit, stages=[])
        elif row[0] == "stage" and row[1] in paths:
            paths[row[1]]["stages"].append(row[2:7])
    return paths


def table(title, header, rows):
    """A simple table, introduced by the caller"""
    cells = [list(map(str, header))] + [list(map(str, row)) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule]
    for index, row in enumerate(cells):
        lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("   " + rule)
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def short(name):
    """Register or port name without the cell suffix and pin"""
    if "$" in name:
        return name.split("$", 1)[0]
    return name


def slack(value):
    return f"{value:+.1f}"


def counts(rows, key):
    """Every row of endpoints.tsv is at or below the near margin"""
    below_zero, below_near = Counter(), Counter()
    for row in rows:
        value = float(row["slack"])
        if value < 0:
            below_zero[row[key]] += 1
        below_near[row[key]] += 1
    return below_zero, below_near


def endpoint_rows(folder):
    header, rows = read_tsv(folder, "endpoints.tsv")
    return [dict(zip(header, row)) for row in rows]


def stage_count(path):
    """Cells on the data path: driver pins after the start point"""
    return sum(1 for stage in path["stages"][1:] if stage[2] != "" and stage[1] != "port")


def data_delay(path):
    stages = path["stages"]
    return float(stages[-1][4]) - float(stages[0][4]) + float(stages[0][3]) if stages else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--modes", default="func bist")
    args = parser.parse_args()
    modes = args.modes.split()
    out = []

    def run(reader, mode, corner, suffix=""):
        return os.path.join(args.folder, f"{reader}_{mode}_{corner}{suffix}")

    # Summary of every run present
    rows = []
    for name in sorted(os.listdir(args.folder)):
        folder = os.path.join(args.folder, name)
        if not os.path.isfile(os.path.join(folder, "summary.txt")):
            continue
        summary = read_summary(folder)
        rows.append([name, float(summary["clk_core"]), summary["setup_wns"], summary["setup_tns"],
                     summary["setup_below_0"], summary["setup_below_near"], summary["hold_wns"],
                     summary["hold_below_0"]])
    out.append(table("Runs", ["Run", "clk_core (ps)", "Setup WNS", "Setup TNS", "Below 0", "Below +50",
                              "Hold WNS", "Hold below 0"], rows))

    # Endpoints by unit and by group, every reader and mode at SS
    columns = [(reader, mode) for mode in modes for reader in READERS]
    for key, title in (("end_unit", "Unit"), ("group", "Group")):
        tallies = {}
        names = set()
        for reader, mode in columns:
            below_zero, below_near = counts(endpoint_rows(run(reader, mode, "ss")), key)
            tallies[reader, mode] = (below_zero, below_near)
            names.update(below_near)
        order = sorted(names, key=lambda name: (-tallies[columns[0]][1][name], name))
        if key == "group":
            order = [name for name in GROUP_ORDER if name in names]
        rows = [[name] + [f"{tallies[column][0][name]} / {tallies[column][1][name]}" for column in columns]
                for name in order]
        rows.append(["all"] + [f"{sum(tallies[column][0].values())} / {sum(tallies[column][1].values())}"
                               for column in columns])
        header = [title] + [f"{mode}, {READERS[reader]}" for reader, mode in columns]
        out.append(table(f"Endpoints below 0 / below +50 ps by {title.lower()}", header, rows))

    # Worst path of every group
    rows = []
    for reader, mode in columns:
        for group, (value, start, end) in read_summary(run(reader, mode, "ss"))["groups"].items():
            rows.append([f"{mode}, {READERS[reader]}", group, slack(value), start, end])
    out.append(table("Worst path of each group", ["Run", "Group", "Slack", "Start", "End"], rows))

    # Worst paths of the first reader, with the others' slack at the same end
    first = next(iter(READERS))
    for mode in modes:
        paths = read_paths(run(first, mode, "ss"))
        others = [reader for reader in READERS if reader != first]
        slack_at = {reader: {row["endpoint"]: float(row["slack"]) for row in endpoint_rows(run(reader, mode, "ss"))}
                    for reader in others}
        rows = []
        for label, path in paths.items():
            if not label.startswith("worst_"):
                continue
            rows.append([label.split("_")[1], slack(path["slack"])]
                        + [slack(slack_at[reader][path["end"]]) if path["end"] in slack_at[reader] else "above +50"
                           for reader in others]
                        + [path["group"], short(path["start"]), path["start_unit"], short(path["end"]),
                           path["end_unit"], stage_count(path), f"{data_delay(path):.0f}"])
        out.append(table(f"Worst paths, {mode}",
                         ["#", READERS[first]] + [READERS[reader] for reader in others]
                         + ["Group", "Start", "Unit", "End", "Unit", "Cells", "Data (ps)"], rows))

    # Port groups
    rows = OrderedDict()
    for reader, mode in columns:
        header, lines = read_tsv(run(reader, mode, "ss"), "ports.tsv")
        for line in lines:
            entry = dict(zip(header, line))
            if entry["slack"] == "none":
                continue
            rows.setdefault((entry["interface"], entry["direction"]), {})[reader, mode] = entry
    out.append(table("Worst slack of the port groups",
                     ["Ports", "Direction"] + [f"{mode}, {READERS[reader]}" for reader, mode in columns]
                     + ["Worst port", "Far end"],
                     [[interface, direction]
                      + [slack(float(entries[column]["slack"])) if column in entries else "" for column in columns]
                      + [entries[columns[0]]["port"] if columns[0] in entries else "",
                         entries[columns[0]]["far_end"] if columns[0] in entries else ""]
                      for (interface, direction), entries in rows.items()]))

    # Outputs gated by the core reset synchronizer
    gated = OrderedDict()
    for reader, mode in columns:
        _, lines = read_tsv(run(reader, mode, "ss"), "reset_gated.tsv", header=False)
        for line in lines:
            if line[0] == "sync":
                out.append(f"Synchronizer output {line[1]} ({READERS[reader]}, {mode}): net {line[2]}, "
                           f"fanout {line[3]}, {line[4]} endpoints timed from it, worst {line[5]} ps.\n")
            elif line[0] == "output":
                gated.setdefault(line[1], {})[reader, mode] = (float(line[2]), float(line[3]))
    out.append(table("Outputs behind the core reset synchronizer",
                     ["Output"] + [f"{mode}, {READERS[reader]}" for reader, mode in columns],
                     [[port] + [f"{slack(entries[column][0])} ({slack(entries[column][1])})"
                                if column in entries else "" for column in columns]
                      for port, entries in gated.items()]))

    # Stages of every listed path, first reader, functional mode
    mode = modes[0]
    paths = read_paths(run(first, mode, "ss"))
    _, lines = read_tsv(run(first, mode, "ss"), "reset_gated.tsv", header=False)
    for line in lines:
        if line[0] == "output":
            paths[f"reset_{line[1]}"] = dict(slack=float(line[2]), group="reg2out", start="", start_unit="",
                                             end=line[1], end_unit="", stages=[])
        elif line[0] == "stage" and f"reset_{line[1]}" in paths:
            paths[f"reset_{line[1]}"]["stages"].append(line[2:7])
    for label, path in paths.items():
        rows = [[stage[0], stage[1], stage[2], stage[3], stage[4]] for stage in path["stages"]]
        out.append(table(f"{label}: {path['end']}, slack {slack(path['slack'])} ps ({mode}, {READERS[first]})",
                         ["Pin", "Cell", "Fanout", "Incr", "Arrival"], rows))

    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
