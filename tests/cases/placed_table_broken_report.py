#!/usr/bin/env python3
# ----------------------------------------------------------------------
# placed_table_broken_report.py  Stage timing folders the table must refuse
# ----------------------------------------------------------------------
"""Copies a folder of make placed-endpoints twice, once without its
summary and once with a slack in endpoints.tsv that is no number, and
runs scripts/placed_table.py on each copy. Every copy must end with a
non-zero exit. The folder itself must pass first.

usage: placed_table_broken_report.py FOLDER
"""

import pathlib
import shutil
import subprocess
import sys
import tempfile

TABLE = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "placed_table.py"


def status(folder):
    return subprocess.run([sys.executable, str(TABLE), str(folder)], capture_output=True, text=True)


def main():
    source = pathlib.Path(sys.argv[1])
    result = status(source)
    if result.returncode != 0:
        print(f"FAIL  placed_table refused the good folder {source}: {result.stderr.strip()}")
        return 1

    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        no_summary = pathlib.Path(scratch) / "no_summary"
        shutil.copytree(source, no_summary)
        (no_summary / "summary.txt").unlink()

        bad_line = pathlib.Path(scratch) / "bad_line"
        shutil.copytree(source, bad_line)
        lines = (bad_line / "endpoints.tsv").read_text().splitlines()
        if len(lines) < 2:
            print(f"FAIL  {source}/endpoints.tsv lists no endpoint to break")
            return 1
        fields = lines[1].split("\t")
        fields[-1] = "slack?"
        lines[1] = "\t".join(fields)
        (bad_line / "endpoints.tsv").write_text("\n".join(lines) + "\n")

        for name, folder in (("without summary.txt", no_summary), ("with a slack that is no number", bad_line)):
            result = status(folder)
            if result.returncode == 0:
                print(f"FAIL  placed_table passed a folder {name}")
                failed = 1
            else:
                print(f"PASS  placed_table refused a folder {name}: {result.stderr.strip()}")
    return failed


if __name__ == "__main__":
    sys.exit(main())
