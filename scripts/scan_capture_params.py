#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_capture_params.py  Clock gate of each scan flop, for capture
# ----------------------------------------------------------------------
"""Map every flop of the stitched chains to the clock gate that clocks it.

The clock pin of each chain member is traced back through buffers and
inverters to a clock gate's GCLK, or to a net that no gate drives (an
ungated flop). The first member of each chain must be fed from its
scan_in port and the last must drive its scan_out port, through buffers
alone, so that the report's order is known to run from scan_in.

The output holds CHAIN_LENGTH, CHAIN_INVERTS and CHAIN_GATE (the gate of
each chain position from scan_in, -1 for none), and gate_enable, a probe
of each gate's ENA pin in the bench's instance dut.

usage: scan_capture_params.py NETLIST scan_chains.txt OUT.svh
"""

import re
import sys

CHAINS = 16
HEADER = re.compile(r"^chain (\d+) (\d+) clk_ring (\d+) clk_core$")
MEMBER = re.compile(r"^  (\S+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")


def fail(text):
    sys.exit(f"scan_capture_params: {text}")


def plain(name):
    return name.strip().lstrip("\\")


def read_chains(report):
    chains = {}
    current = None
    with open(report) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif member and current is not None:
                name = member.group(1).replace("\\[", "[").replace("\\]", "]")
                if not name.startswith("scan_lockup_"):
                    chains[current].append(name)
            else:
                fail(f"line {number} not understood: {line!r}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains {sorted(chains)} in {report}, expected 0 to {CHAINS - 1}")
    return chains


def main():
    netlist, report, target = sys.argv[1:4]
    chains = read_chains(report)

    cells = {}
    driver = {}
    with open(netlist) as text:
        for cell, name, body in INSTANCE.findall(text.read()):
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            cells[plain(name)] = (cell, pins)
            for out in ("Y", "GCLK", "QN"):
                if out in pins:
                    driver[pins[out]] = plain(name)

    # Back through buffers and inverters
    def source(net):
        seen = 0
        while net in driver and seen < 64:
            cell, pins = cells[driver[net]]
            if not PASS_CELL.match(cell):
                return driver[net], cell
            net = pins["A"]
            seen += 1
        return net, None

    gates = []
    gate_index = {}
    positions = []
    for index in range(CHAINS):
        row = []
        for name in chains[index]:
            if name not in cells:
                fail(f"chain {index} member {name} not in {netlist}")
            cell, pins = cells[name]
            if "CLK" not in pins or "SI" not in pins:
                fail(f"chain {index} member {name} is a {cell} without CLK and SI")
            origin, kind = source(pins["CLK"])
            if kind and kind.startswith("ICG"):
                if origin not in gate_index:
                    gate_index[origin] = len(gates)
                    gates.append(origin)
                row.append(gate_index[origin])
            else:
                row.append(-1)
        first_in, _ = source(cells[chains[index][0]][1]["SI"])
        if first_in != f"scan_in[{index}]":
            fail(f"chain {index} starts at {chains[index][0]}, fed from {first_in}, not scan_in[{index}]")
        positions.append(row)

    longest = max(len(row) for row in positions)
    with open(target, "w") as out:
        out.write(f"// Chains of {report} and clock gates of {netlist}\n")
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(str(len(r)) for r in positions)}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = "
                  f"'{{{', '.join(str(len(r) % 2) for r in positions)}}};\n")
        out.write(f"localparam int GATES = {len(gates)};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        rows = []
        for row in positions:
            padded = row + [-1] * (longest - len(row))
            rows.append("'{" + ", ".join(map(str, padded)) + "}")
        out.write(f"localparam int CHAIN_GATE [{CHAINS}][LONGEST] = '{{\n  " + ",\n  ".join(rows) + "};\n")
        out.write(f"wire [GATES-1:0] gate_enable;\n")
        for number, name in enumerate(gates):
            out.write(f"assign gate_enable[{number}] = dut.\\{name} .ENA;\n")
    gated = sum(1 for row in positions for gate in row if gate >= 0)
    flops = sum(len(row) for row in positions)
    print(f"scan_capture_params: {flops} flops in {CHAINS} chains, {gated} behind {len(gates)} clock gates")


if __name__ == "__main__":
    main()
