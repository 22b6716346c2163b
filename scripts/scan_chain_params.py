#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chain_params.py  Chain lengths and inversions for the scan bench
# ----------------------------------------------------------------------
"""Read the stitched chain order and write the scan bench's parameters.

Each chain in the report opens with "chain K R clk_ring C clk_core" and
lists its members, one a line: R clk_ring flops, the lockup latch
scan_lockup_K when R is not zero, then C clk_core flops. Every scan flop
inverts, so a chain inverts when its flop count is odd. Any other line
stops the script.

usage: scan_chain_params.py scan_chains.txt OUT.svh
"""

import re
import sys

CHAINS = 16
HEADER = re.compile(r"^chain (\d+) (\d+) clk_ring (\d+) clk_core$")
MEMBER = re.compile(r"^  (\S+)$")


def fail(text):
    sys.exit(f"scan_chain_params: {text}")


def main():
    report, target = sys.argv[1], sys.argv[2]
    chains = {}
    current = None
    with open(report) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                current = int(header.group(1))
                if current in chains:
                    fail(f"line {number}: chain {current} listed twice")
                chains[current] = {"ring": int(header.group(2)), "core": int(header.group(3)),
                                   "members": []}
            elif member and current is not None:
                chains[current]["members"].append(member.group(1))
            else:
                fail(f"line {number} not understood: {line!r}")

    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains {sorted(chains)} in {report}, expected 0 to {CHAINS - 1}")

    lengths = []
    for index in range(CHAINS):
        chain = chains[index]
        latches = [name for name in chain["members"] if name.startswith("scan_lockup_")]
        flops = len(chain["members"]) - len(latches)
        if flops != chain["ring"] + chain["core"] or len(latches) != (1 if chain["ring"] else 0):
            fail(f"chain {index} lists {flops} flops and {len(latches)} latches under a header "
                 f"of {chain['ring']} + {chain['core']} flops")
        lengths.append(flops)

    with open(target, "w") as out:
        out.write(f"// Chains of {report}\n")
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = "
                  f"'{{{', '.join(str(length % 2) for length in lengths)}}};\n")
    print(f"scan_chain_params: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
