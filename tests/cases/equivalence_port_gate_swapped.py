#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equivalence_port_gate_swapped.py  Netlist with one gate's function swapped
# ----------------------------------------------------------------------
"""Copy a flat netlist with one gate changed, for the equivalence check.

The gate is the one that drives the output buffer of a port (db_ready by
default), or the port itself where it has no buffer, as in the
synthesized netlist. It becomes the cell of the dual function on the same pins, such
as AND2 for OR2, so the port shows the change in the same cycle. The check
must report the copy as not equivalent.

usage: equivalence_port_gate_swapped.py NETLIST.v OUT.v [PORT]
"""

import re
import sys

DUALS = {
    "AND2": "OR2", "OR2": "AND2",
    "NAND2": "NOR2", "NOR2": "NAND2",
    "AOI21": "OAI21", "OAI21": "AOI21",
    "XOR2": "XNOR2", "XNOR2": "XOR2",
}

INSTANCE = re.compile(r"^[ ]+(\S+) (\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def driver_of(instances, net):
    for match in instances:
        pins = dict(PIN.findall(match.group(3)))
        if pins.get("Y", "").strip() == net:
            return match, pins
    sys.exit(f"equivalence_port_gate_swapped: no gate drives {net}")


def main():
    source, target = sys.argv[1], sys.argv[2]
    port = sys.argv[3] if len(sys.argv) > 3 else "db_ready"
    text = open(source).read()
    instances = list(INSTANCE.finditer(text))

    # Output buffer, then the gate behind it
    gate, pins = driver_of(instances, port)
    if gate.group(1).startswith("BUF"):
        gate, _ = driver_of(instances, pins["A"].strip())
    cell, name = gate.group(1), gate.group(2)

    function, size = cell.split("x", 1)
    if function not in DUALS:
        sys.exit(f"equivalence_port_gate_swapped: {name} is {cell}, which has no dual here")
    swapped = f"{DUALS[function]}x{size}"

    start = gate.start(1)
    text = text[:start] + swapped + text[start + len(cell):]
    open(target, "w").write(text)
    print(f"equivalence_port_gate_swapped: {name} before {port} is now {swapped} (was {cell})")


if __name__ == "__main__":
    main()
