#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_unit.sh  Build and run one unit bench in Verilator
# ----------------------------------------------------------------------
# usage: scripts/run_unit.sh tb/unit/NAME_tb.sv [PLUSARGS..]
set -euo pipefail

bench="$1"
shift
top="$(basename "$bench" .sv)"
run="$top${1:+ $*}"
out="build/units/$top"
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Itb/unit -Mdir "$out" -o "$top" \
    rtl/*.v rtl/sram_models/*.v tb/cells/*.v "$bench" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "$top: build failed"; exit 1; }

"$out/$top" "$@" > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; echo "$run: FAILED"; exit 1; }

# a unit bench closes with its own count line or with BENCH PASS
result="$(grep -E "^$top: [0-9]+ passed, [0-9]+ failed" "$out/run.log" | tail -1 || true)"
if [ -z "$result" ] && grep -qx "BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"; then
    result="$top: 1 passed, 0 failed"
fi
if [ -z "$result" ] || ! echo "$result" | grep -q " 0 failed"; then
    tail -20 "$out/run.log"
    echo "$run: FAILED"
    exit 1
fi
echo "${result/$top/$run}"
