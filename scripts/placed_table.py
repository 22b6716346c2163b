#!/usr/bin/env python3
# ----------------------------------------------------------------------
# placed_table.py  Stage timing by the RTL's path groups
# ----------------------------------------------------------------------
"""Prints the summary, the endpoints by path group (P1 to P14 of run 14)
and the worst paths of one folder that scripts/endpoint_timing.tcl wrote.
It judges nothing, and exits 1 when a file is missing or a line of it
does not parse."""

import argparse
import os
import re
import sys
from collections import OrderedDict

# Group, name, and the rule on the path: start port, end port or end
# instance. The first rule that matches takes the endpoint.
GROUPS = (
    ("P14", "Inputs behind hold buffers", "start_port", r"^(cmpl_|m_axi_)"),
    ("P11", "Reset-gated valid and ready outputs", "end_port",
     r"^(disp_valid|cmpl_ready|m_axi_arvalid|m_axi_rready|m_axi_awvalid|m_axi_wvalid|m_axi_bready|db_ready)$"),
    ("P12", "disp_* data outputs", "end_port", r"^disp_(desc|core)"),
    ("P1", "Parser size check", "end", r"^u_parser\.back_(xy|total)_big"),
    ("P2", "Parser slot allocation", "end", r"^u_parser\.alloc_slot"),
    ("P3", "Parser fence compare", "end", r"^u_parser\.check_met"),
    ("P4", "Scheduler re-check to fence release", "end", r"^u_qsched\.(after_fence|blocked|woken)"),
    ("P5", "Scheduler watch list to re-check issue", "end", r"^u_qsched\.(sched_chk_event|ctx_recheck_queue)"),
    ("P6", "Scheduler launch port", "end", r"^u_qsched\.launch_reg_slot"),
    ("P7", "Scheduler fetch address", "end", r"^u_qsched\.(out_addr|spare_addr)"),
    ("P8", "Event increment", "end", r"^u_event_(even|odd)\.u_ram/wd_in"),
    ("P9", "Retire pick", "end", r"^u_retire\.(pick_slot|slot_head)"),
    ("P10", "Occupancy pick loop and u_disp.core_reg", "end", r"^(u_occ\.|u_disp\.core_reg)"),
    ("P13", "Register file", "end", r"^u_cfg_regs\.(wdata|ack_data_out|address|q_status_rdata)"),
)

SUMMARY_KEYS = ("corner", "clocks", "parasitics", "clk_core", "setup_wns", "setup_tns", "setup_below_0",
                "setup_below_near", "near")


class ParseError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, newline="") as file:
            return file.read().splitlines()
    except OSError as error:
        raise ParseError(str(error)) from error


def number(text, where):
    try:
        return float(text)
    except ValueError as error:
        raise ParseError(f"{where}: '{text}' is no number") from error


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    values = {}
    for index, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise ParseError(f"{path}:{index}: no value in '{line}'")
        key, value = parts
        if key == "group_worst":
            if len(value.split()) != 4:
                raise ParseError(f"{path}:{index}: group_worst needs group, slack, start and end")
            number(value.split()[1], f"{path}:{index}")
        values.setdefault(key, value)
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if missing:
        raise ParseError(f"{path}: no {', '.join(missing)}")
    for key in ("clk_core", "setup_wns", "setup_tns", "setup_below_0", "setup_below_near", "near"):
        number(values[key], f"{path}: {key}")
    return values


def read_endpoints(folder):
    path = os.path.join(folder, "endpoints.tsv")
    rows = [line.split("\t") for line in read_lines(path)]
    header = ["endpoint", "end_unit", "startpoint", "start_unit", "group", "slack"]
    if not rows or rows[0] != header:
        raise ParseError(f"{path}: header is not {' '.join(header)}")
    endpoints = []
    for index, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise ParseError(f"{path}:{index}: {len(row)} fields, not {len(header)}")
        entry = dict(zip(header, row))
        entry["slack"] = number(entry["slack"], f"{path}:{index}")
        endpoints.append(entry)
    return endpoints


def read_paths(folder):
    """The worst_N paths with their stages, in file order"""
    path = os.path.join(folder, "paths.tsv")
    paths = OrderedDict()
    for index, line in enumerate(read_lines(path), 1):
        row = line.split("\t")
        where = f"{path}:{index}"
        if row[0] == "path" and len(row) == 8:
            label, slack, group, start, start_unit, end, end_unit = row[1:]
            paths[label] = dict(slack=number(slack, where), group=group, start=start, start_unit=start_unit,
                                end=end, end_unit=end_unit, stages=[])
        elif row[0] == "stage" and len(row) == 7 and row[1] in paths:
            number(row[5], where)
            paths[row[1]]["stages"].append(row[2:])
        else:
            raise ParseError(f"{where}: neither a path nor a stage of a listed path")
    return OrderedDict((label, path) for label, path in paths.items() if label.startswith("worst_"))


def is_port(name):
    return "/" not in name and "." not in name


def group_of(entry):
    start, end = entry["startpoint"], entry["endpoint"]
    for key, _, side, pattern in GROUPS:
        if side == "start_port" and is_port(start) and re.search(pattern, start):
            return key
        if side == "end_port" and is_port(end) and re.search(pattern, end):
            return key
        if side == "end" and not is_port(end) and re.search(pattern, end):
            return key
    return f"other, {entry['end_unit']}"


def table(title, header, rows):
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
    return name.split("$", 1)[0] if "$" in name else name


def cells_on(path):
    """Cells on the data path: driver pins after the start point"""
    return sum(1 for stage in path["stages"][1:] if stage[2] != "" and stage[1] != "port")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    try:
        summary = read_summary(args.folder)
        endpoints = read_endpoints(args.folder)
        paths = read_paths(args.folder)
    except ParseError as error:
        print(f"placed_table: {error}", file=sys.stderr)
        return 1
    near = float(summary["near"])
    if len(endpoints) != int(summary["setup_below_near"]):
        print(f"placed_table: {len(endpoints)} endpoints listed, summary counts {summary['setup_below_near']}",
              file=sys.stderr)
        return 1

    out = []
    out.append(table("Summary", ["Corner", "Clocks", "Parasitics", "clk_core (ps)", "WNS (ps)", "TNS (ps)",
                                 "Below 0", f"Below +{near:.0f}"],
                     [[summary["corner"], summary["clocks"], summary["parasitics"], f"{float(summary['clk_core']):.0f}",
                       summary["setup_wns"], summary["setup_tns"], summary["setup_below_0"],
                       summary["setup_below_near"]]]))

    names = {key: name for key, name, _, _ in GROUPS}
    tally = OrderedDict((key, None) for key, _, _, _ in sorted(GROUPS, key=lambda group: int(group[0][1:])))
    for entry in endpoints:
        key = group_of(entry)
        row = tally.get(key)
        if row is None:
            row = tally[key] = dict(below_zero=0, below_near=0, worst=entry)
        row["below_near"] += 1
        row["below_zero"] += entry["slack"] < 0
        if entry["slack"] < row["worst"]["slack"]:
            row["worst"] = entry
    rows = []
    for key, row in tally.items():
        if row is None:
            rows.append([key, names[key], 0, 0, "", "", ""])
            continue
        worst = row["worst"]
        rows.append([key, names.get(key, ""), row["below_zero"], row["below_near"], f"{worst['slack']:+.1f}",
                     short(worst["startpoint"]), short(worst["endpoint"])])
    rows.append(["All", "", sum(row[2] for row in rows), sum(row[3] for row in rows), "", "", ""])
    out.append(table(f"Endpoints below 0 and below +{near:.0f} ps by path group",
                     ["Group", "Description", "Below 0", f"Below +{near:.0f}", "Worst", "Start", "End"], rows))

    rows = [[label.split("_", 1)[1], f"{path['slack']:+.1f}", group_of(dict(startpoint=path["start"],
                                                                              endpoint=path["end"],
                                                                              end_unit=path["end_unit"])),
             short(path["start"]), short(path["end"]), cells_on(path)]
            for label, path in paths.items()]
    out.append(table("Worst paths", ["#", "Slack", "Group", "Start", "End", "Cells"], rows))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
