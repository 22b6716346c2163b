#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_breakdown.py  Cells of a flat netlist by what they implement
# ----------------------------------------------------------------------
"""Usage: cell_breakdown.py NETLIST [--top MODULE] [--groups N]

Reads a flat gate-level netlist and sorts every cell into one class:

register        flip-flops and latches
clock gate      integrated clock gates
output inverter an inverter on a register's QN, which restores the RTL value
reset gating    a cell in a register's own input cone with a reset input
load enable     the rest of a register's own input cone (hold multiplexer
                and next-state logic that feeds that register alone)
read mux        cells fed by the outputs of arrayed registers, and the trees
                that combine them, outside any register's own cone
comparator      exclusive-OR cells fed by arrayed registers, and their trees
other           everything else (decoders, arithmetic, control)

A register's own cone holds the cells whose every load lies in that cone
or on the register's D pin. A register is arrayed when its name, with
every index replaced by *, is shared by 16 registers or more. The reset
nets are the reset port and every net that buffers or inverts it.
"""

import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
ARRAY_MIN = 16


def parse(path, top):
    text = open(path).read()
    body = text
    if top:
        start = text.find(f"module {top}(")
        if start < 0:
            start = text.find(f"module {top} ")
        if start < 0:
            sys.exit(f"cell_breakdown: module {top} not found in {path}")
        body = text[start:text.find("endmodule", start)]
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pin_map = dict(pin_pattern.findall(pins))
        if not pin_map:
            continue
        cells[name.lstrip("\\")] = (master, pin_map)
    if not cells:
        sys.exit(f"cell_breakdown: no cells read from {path}")
    return cells


def group_of(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", base)


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    top = None
    groups_shown = 12
    if "--top" in args:
        top = args[args.index("--top") + 1]
    if "--groups" in args:
        groups_shown = int(args[args.index("--groups") + 1])
    cells = parse(args[0], top)

    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def is_register(master):
        return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))

    registers = {n for n, (m, _) in cells.items() if is_register(m)}
    gates = {n for n, (m, _) in cells.items() if m.startswith("ICG")}

    group_size = Counter(group_of(n) for n in registers)
    arrayed = {n for n in registers if group_size[group_of(n)] >= ARRAY_MIN}

    # reset family: the port and its buffered or inverted copies
    reset_nets = {"rst_n"}
    frontier = ["rst_n"]
    while frontier:
        net = frontier.pop()
        for load, _ in loads.get(net, []):
            master, pins = cells[load]
            if master.startswith(("INV", "BUF", "HB")):
                out = pins.get("Y")
                if out and out not in reset_nets:
                    reset_nets.add(out)
                    frontier.append(out)
    reset_buffers = {driver[n] for n in reset_nets if n in driver}

    klass = {}
    for n in registers:
        klass[n] = "register"
    for n in gates:
        klass[n] = "clock gate"

    # output inverters
    register_outputs = {}
    for n in registers:
        pins = cells[n][1]
        for pin in ("QN", "Q"):
            if pin in pins:
                register_outputs[pins[pin]] = n
    inverted_outputs = {}
    for net, reg in register_outputs.items():
        for load, _ in loads.get(net, []):
            if load in klass:
                continue
            if cells[load][0].startswith("INV"):
                klass[load] = "output inverter"
                inverted_outputs[cells[load][1]["Y"]] = reg

    # own input cones
    def output_net(name):
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS:
                return net
        return None

    cone_owner = {}
    for reg in registers:
        d_net = cells[reg][1].get("D")
        if d_net is None or d_net not in driver:
            continue
        members = set()
        frontier = [driver[d_net]]
        while frontier:
            cell = frontier.pop()
            if cell in klass or cell in members or cell in reset_buffers:
                continue
            net = output_net(cell)
            sinks = loads.get(net, [])
            if not all(s == reg and p == "D" or s in members for s, p in sinks):
                continue
            members.add(cell)
            for pin, net_in in cells[cell][1].items():
                if pin not in OUTPUT_PINS and net_in in driver:
                    frontier.append(driver[net_in])
        for cell in members:
            cone_owner[cell] = reg
            has_reset = any(net in reset_nets for pin, net in cells[cell][1].items()
                            if pin not in OUTPUT_PINS)
            klass[cell] = "reset gating" if has_reset else "load enable"

    # read multiplexers and comparators over arrayed registers
    array_nets = {net for net, reg in register_outputs.items() if reg in arrayed}
    array_nets |= {net for net, reg in inverted_outputs.items() if reg in arrayed}
    for name, (master, pins) in cells.items():
        if name in klass:
            continue
        inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        if any(net in array_nets for net in inputs):
            klass[name] = "comparator" if master.startswith(("XOR", "XNOR")) else "read mux"
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in cells.items():
            if name in klass:
                continue
            feeders = Counter()
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and net in driver:
                    feeders[klass.get(driver[net])] += 1
            for kind in ("read mux", "comparator"):
                if feeders[kind] >= 2:
                    klass[name] = kind
                    changed = True
                    break

    for name in cells:
        klass.setdefault(name, "other")

    # report
    order = ["register", "clock gate", "output inverter", "reset gating", "load enable",
             "read mux", "comparator", "other"]
    counts = Counter(klass.values())
    total = len(cells)
    print(f"{'class':<18}{'cells':>8}{'share':>8}")
    for kind in order:
        print(f"{kind:<18}{counts[kind]:>8}{100.0 * counts[kind] / total:>7.1f}%")
    print(f"{'total':<18}{total:>8}")
    print()

    # the largest register groups with the cells of their own cones
    cone_cells = Counter()
    reset_cells = Counter()
    for cell, reg in cone_owner.items():
        cone_cells[group_of(reg)] += 1
        if klass[cell] == "reset gating":
            reset_cells[group_of(reg)] += 1
    print(f"{'register group':<46}{'bits':>6}{'cone':>7}{'reset':>7}")
    for group, bits in group_size.most_common(groups_shown):
        print(f"{group[:45]:<46}{bits:>6}{cone_cells[group]:>7}{reset_cells[group]:>7}")


if __name__ == "__main__":
    main()
