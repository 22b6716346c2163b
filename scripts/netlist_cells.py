#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_cells.py  Kit cell models in every Vt for netlist runs
# ----------------------------------------------------------------------
"""Write one Verilog file of the kit's cell models for netlist simulation.

The kit ships RVT models only. Each module is written again for the LVT
(_L) and SLVT (_SL) names, with the same function. The kit's primitives
are kept once.

usage: netlist_cells.py MODEL_DIR OUT.v [--skip MODULE ...]
"""

import argparse
import pathlib
import re
import sys

MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_SUFFIXES = ["R", "L", "SL"]

# Registers and latches get 10 ps from clock to output. The models have no
# delay of their own, so without it a flop on a deeper clock branch can
# take the value that its neighbour has only just stored.
CLOCK_TO_OUTPUT = "#0.010"
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

PRIMITIVE = re.compile(r"^primitive (\w+).*?^endprimitive", re.M | re.S)
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--skip", nargs="*", default=[])
    args = parser.parse_args()

    primitives = {}
    modules = []
    for group in MODEL_FILES:
        found = sorted(args.model_dir.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            sys.exit(f"netlist_cells: {len(found)} model files for {group} in {args.model_dir}")
        text = found[0].read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        modules += [(match.group(1), match.group(0)) for match in MODULE.finditer(text)]
    if not modules:
        sys.exit(f"netlist_cells: no cell models in {args.model_dir}")

    written = 0
    with args.out.open("w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for base, text in modules:
            if REGISTER.match(base):
                text = REGISTER_OUTPUT.sub(rf"\1buf {CLOCK_TO_OUTPUT} (\2, \3);", text)
            for suffix in VT_SUFFIXES:
                name = f"{base}_ASAP7_75t_{suffix}"
                if name in args.skip:
                    continue
                out.write("`celldefine\n")
                out.write(text.replace(f"{base}_ASAP7_75t_R", name, 1) + "\n")
                out.write("`endcelldefine\n\n")
                written += 1
    print(f"netlist_cells: {written} cell models, {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()
