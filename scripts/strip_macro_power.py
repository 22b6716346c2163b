#!/usr/bin/env python3
# ----------------------------------------------------------------------
# strip_macro_power.py  SRAM Liberty copies without internal or leakage power
# ----------------------------------------------------------------------
"""Usage: strip_macro_power.py SOURCE.lib COPY.lib"""

import re
import sys


def strip(text):
    kept = []
    position = 0
    for match in re.finditer(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", text, re.MULTILINE):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        kept.append(text[position:match.start()])
        position = text.index("\n", end) + 1
    kept.append(text[position:])
    text = "".join(kept)

    # The cell's own leakage goes; the library defaults are already 0.
    return re.sub(r"^[ \t]*cell_leakage_power\s*:[^;]*;\n", "", text, flags=re.MULTILINE)


def main():
    source, copy = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    stripped = strip(text)
    if re.search(r"internal_power\s*\(|^\s*cell_leakage_power", stripped, re.MULTILINE):
        sys.exit(f"strip_macro_power: power left in {copy}")
    with open(copy, "w") as handle:
        handle.write(stripped)


if __name__ == "__main__":
    main()
