#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_unit.sh  Build and run one unit bench
# ----------------------------------------------------------------------
# usage: HWS_SIM="..." scripts/run_unit.sh tb/unit/NAME_tb.sv [PLUSARGS..]
set -euo pipefail

bench="$1"
shift
top="$(basename "$bench" .sv)"
run="$top${1:+ $*}"
out="build/units/$top"
mkdir -p "$out"

# The simulator's command line comes from the Makefile as HWS_SIM; it
# compiles and runs in one call.
: "${HWS_SIM:?HWS_SIM must hold the simulator command line}"
$HWS_SIM --top "$top" -I tb/unit rtl/*.v rtl/sram_models/*.v tb/cells/*.v "$bench" "$@" \
    > "$out/run.log" 2>&1 || { tail -20 "$out/run.log"; echo "$run: FAILED"; exit 1; }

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
