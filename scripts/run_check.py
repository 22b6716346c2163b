#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_check.py  Run one own check and print its verdict line
# ----------------------------------------------------------------------
"""Run a check's command with a time limit and print one verdict line.

The command's output goes to LOG. The verdict is the last line of the
log that starts with "PASS NAME" or "FAIL NAME". The check passes only
if that line says PASS and the command exits 0; a missing line, another
exit status or the time limit fail it.

usage: run_check.py NAME LOG SECONDS -- COMMAND [ARGUMENT ...]
"""

import os
import pathlib
import re
import signal
import subprocess
import sys


def main():
    if len(sys.argv) < 6 or sys.argv[4] != "--":
        sys.exit(__doc__.strip().splitlines()[-1])
    name, log, seconds = sys.argv[1], pathlib.Path(sys.argv[2]), float(sys.argv[3])
    command = sys.argv[5:]
    log.parent.mkdir(parents=True, exist_ok=True)

    # The command runs in its own process group, so that a time-out ends
    # the tool and everything it started.
    with log.open("w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            print(f"FAIL {name}  cannot start {command[0]}: {error.strerror}")
            return 1
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            print(f"FAIL {name}  timed out after {seconds:.0f} s (log {log})")
            return 1

    verdict = None
    pattern = re.compile(rf"^(PASS|FAIL) {re.escape(name)}\b")
    for line in log.read_text(errors="replace").splitlines():
        if pattern.match(line):
            verdict = line
    if verdict is None:
        print(f"FAIL {name}  no verdict line, exit status {status} (log {log})")
        return 1
    if verdict.startswith("PASS") and status != 0:
        print(f"FAIL {name}  exit status {status} after: {verdict[5:]} (log {log})")
        return 1
    print(verdict)
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
