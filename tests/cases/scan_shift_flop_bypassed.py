#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_flop_bypassed.py  Netlist with one scan flop left out
# ----------------------------------------------------------------------
"""Copy a final netlist with one scan flop taken out of its chain.

The first scan flop whose QN drives exactly one other scan flop's SI is
bypassed: that SI takes the bypassed flop's own SI net. The chain is then
one flop shorter than the stitched order says, so the scan shift check
must fail on it.

usage: scan_shift_flop_bypassed.py NETLIST.v OUT.v
then:  make own-scan-shift SCAN_NETLIST=OUT.v
"""

import re
import sys

FLOP = re.compile(r"^ (SDFHx\d_ASAP7_75t_\w+) (\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    flops = []
    scan_loads = {}
    for match in FLOP.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
        scan_loads.setdefault(pins.get("SI"), []).append((match, pins))

    for match, pins in flops:
        loads = scan_loads.get(pins.get("QN"), [])
        if len(loads) == 1:
            load, load_pins = loads[0]
            break
    else:
        sys.exit("scan_shift_flop_bypassed: no scan flop drives another one's SI directly")

    body = load.group(0)
    old = f".SI({load_pins['SI']})"
    new = f".SI({pins['SI']})"
    text = text[:load.start()] + body.replace(old, new) + text[load.end():]
    open(target, "w").write(text)
    print(f"scan_shift_flop_bypassed: {match.group(2)} bypassed, {load.group(2)} now takes {pins['SI']}")


if __name__ == "__main__":
    main()
