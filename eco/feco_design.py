#!/usr/bin/env python3
# ----------------------------------------------------------------------
# feco_design.py  Design description of the patched copy
# ----------------------------------------------------------------------
"""Usage: feco_design.py DESIGN_JSON COPY_DIR OUT_JSON

Paths in a design description count from the project root, so every
path that names a file or folder of the copy gets the copy's folder in
front. Paths to files that the copy does not hold stay as they are, and
so do the flow's constraint files, which the patch leaves unchanged and
the sign-off modes name at the root.
"""

import json
import os
import sys


def in_copy(path, copy_dir):
    if isinstance(path, str) and os.path.exists(os.path.join(copy_dir, path)):
        return os.path.join(copy_dir, path)
    return path


def main():
    source, copy_dir, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)

    for key in ("files", "inc"):
        design[key] = [in_copy(path, copy_dir) for path in design[key]]
    for key in ("spec", "model"):
        if key in design:
            design[key] = in_copy(design[key], copy_dir)

    bench = design["bench"]
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [in_copy(path, copy_dir) for path in bench[key]]


    missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
    if missing:
        sys.exit("missing in the copy: " + " ".join(missing))

    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
