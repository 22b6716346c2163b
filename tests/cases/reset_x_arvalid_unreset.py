#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_x_arvalid_unreset.py  RTL copy whose read address valid has no reset
# ----------------------------------------------------------------------
"""Copy the RTL with the reset taken off the register behind m_axi_arvalid.

The register loads only while the read address slice is free, which an
unknown valid leaves unknown, so m_axi_arvalid stays unknown after the
reset and the four-state reset check must fail on this copy.

usage: reset_x_arvalid_unreset.py RTL_DIR OUT_DIR
then:  make own-reset-x RESET_RTL_FILES="$(echo OUT_DIR/*.v)"
"""

import pathlib
import re
import shutil
import sys

RESET_LINE = re.compile(r"^\s*address_valid\s*<=\s*1'b0;\n", re.M)


def main():
    source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.glob("*.v")):
        shutil.copy(path, target / path.name)

    fetch = target / "hws_fetch.v"
    text, count = RESET_LINE.subn("", fetch.read_text(), count=1)
    if count != 1:
        sys.exit(f"reset_x_arvalid_unreset: no reset of address_valid in {source / fetch.name}")
    fetch.write_text(text)
    print(f"reset_x_arvalid_unreset: {fetch} without the reset of address_valid")


if __name__ == "__main__":
    main()
