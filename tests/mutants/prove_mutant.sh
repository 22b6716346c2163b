#!/bin/sh
# ------------------------------------------------------------------
# prove_mutant.sh  Proves a mutant's outputs equal to the RTL's
# ------------------------------------------------------------------
# Usage: tests/mutants/prove_mutant.sh CASE_FILE
#
# The case names a module, the RTL files it needs, any harness of its
# own from this folder and one or more textual substitutions.  Copies of the files go to build/mutants/CASE,
# the substitutions are made in the mutant's copy only, and the prover
# compares the two modules as a miter: every input shared, every
# register and latch of both starting at zero, every output compared in
# every cycle.  One cycle of reset brings both copies to the same state
# from any start, so a proof covers every cycle from reset.  A part-select
# beyond its vector reads zero in both copies.
#
# The last line is PASS (equal outputs proved), FAIL (a trace with
# different outputs found) or UNDECIDED (no answer within the limit,
# or the prover could not run).  Exit codes are 0, 1 and 2.

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
case_file=$1
limit=${PROVE_SECONDS:-3600}
name=$(basename "$case_file" .case)
work=$root/build/mutants/$name

undecided() {
    echo "UNDECIDED $name: $1"
    exit 2
}

# ================================================================
# Case
# ================================================================
[ -f "$case_file" ] || undecided "no case file $case_file"

top=$(sed -n 's/^top: *//p' "$case_file")
files=$(sed -n 's/^files: *//p' "$case_file")
target=$(sed -n 's/^file: *//p' "$case_file")
multiclock=$(sed -n 's/^multiclock: *//p' "$case_file")
harness=$(sed -n 's/^harness: *//p' "$case_file")
[ -n "$top" ] && [ -n "$files" ] && [ -n "$target" ] || undecided "case lacks top, files or file"

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
for file in $files; do
    [ -f "$root/rtl/$file" ] || undecided "no RTL file $file"
    cp "$root/rtl/$file" "$work/gold/$file"
    cp "$root/rtl/$file" "$work/gate/$file"
done

# ================================================================
# Mutant copy
# ================================================================
# Each 'from' line must match exactly once in the target file, so that a
# changed RTL stops the proof instead of proving something else.
python3 - "$case_file" "$work/gate/$target" <<'PY' || undecided "substitution failed"
import sys

case_path, target_path = sys.argv[1], sys.argv[2]
pairs = []
for line in open(case_path):
    if line.startswith("from:"):
        pairs.append([line[5:].strip(), None])
    elif line.startswith("to:"):
        pairs[-1][1] = line[3:].strip()
if not pairs or any(to is None for _, to in pairs):
    sys.exit("case has no complete from/to pair")

text = open(target_path).read()
for old, new in pairs:
    count = text.count(old)
    if count != 1:
        sys.exit("'%s' occurs %d times in %s" % (old, count, target_path))
    text = text.replace(old, new)
    print("mutant: '%s' -> '%s'" % (old, new))
open(target_path, "w").write(text)
PY

# ================================================================
# Miter and prover job
# ================================================================
gold_files=""
gate_files=""
file_lines=""
for file in $harness; do
    [ -f "$root/tests/mutants/$file" ] || undecided "no harness file $file"
    gold_files="$gold_files $file"
    gate_files="$gate_files $file"
    file_lines="$file_lines
$file $root/tests/mutants/$file"
done
for file in $files; do
    gold_files="$gold_files gold_$file"
    gate_files="$gate_files gate_$file"
    file_lines="$file_lines
gold_$file $work/gold/$file
gate_$file $work/gate/$file"
done

cat > "$work/equal.sby" <<SBY
[options]
mode prove
multiclock ${multiclock:-off}
timeout $limit

[engines]
abc pdr

[script]
read_verilog -formal $gold_files icg_model.v
prep -top $top
flatten
hierarchy -top $top
rename $top gold
design -stash gold
read_verilog -formal $gate_files icg_model.v
prep -top $top
flatten
hierarchy -top $top
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
techmap
opt -fast
setundef -zero -init

[files]
icg_model.v $root/tests/mutants/icg_model.v$file_lines
SBY

# ================================================================
# Proof
# ================================================================
start=$(date +%s)
status=0
(cd "$work" && TMPDIR=/tmp sby -f equal.sby > sby.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
result=$(cat "$work/equal/status" 2>/dev/null | cut -d' ' -f1 || true)

case "$result" in
    PASS)
        echo "PASS $name: outputs equal to the RTL's in every cycle, proved in $seconds s"
        exit 0 ;;
    FAIL)
        echo "FAIL $name: outputs differ from the RTL's, trace in $work/equal/engine_0 ($seconds s)"
        exit 1 ;;
    *)
        undecided "prover ended with '${result:-nothing}' (exit $status) after $seconds s, log in $work/sby.log" ;;
esac
