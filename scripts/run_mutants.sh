#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_mutants.sh  Mutant run of the top-level testbench
# ----------------------------------------------------------------------
# usage: scripts/run_mutants.sh [LIST]
#   LIST defaults to $MUTANT_LIST, then to tests/cases/mutants.txt.
#   MUTANT_JOBS (3) mutants run side by side, each on MUTANT_LANES (4)
#   threads; every bench run is stopped after MUTANT_TIMEOUT (120) s.
#   A survivor passes only with a row "own:mutants:ID  reason" in
#   signoff/pending.
set -euo pipefail
cd "$(dirname "$0")/.."

list="${1:-${MUTANT_LIST:-tests/cases/mutants.txt}}"
jobs="${MUTANT_JOBS:-3}"
lanes="${MUTANT_LANES:-4}"
run_timeout="${MUTANT_TIMEOUT:-120}"
pending="signoff/pending"
out="build/mutants"

cores="$(nproc)"
if (( jobs * lanes > cores )); then
    jobs=$(( cores / lanes > 0 ? cores / lanes : 1 ))
fi

# ======================================================================
# Mutant list
# ======================================================================
ids=()
files=()
edits=()
notes=()

[ -f "$list" ] || { echo "$list: no such file"; exit 1; }
mkdir -p "$out"
scratch="$(mktemp "$out/check.XXXXXX")"
trap 'rm -f "$scratch"' EXIT

number=0
while IFS= read -r line || [ -n "$line" ]; do
    number=$((number + 1))
    case "$line" in
        ''|'#'*) continue ;;
    esac
    read -r id file rest <<< "$line"
    where="$list:$number: ${id:-?}"
    edit="${rest%% # *}"
    edit="${edit%"${edit##*[![:space:]]}"}"
    note=""
    [[ "$rest" == *" # "* ]] && note="${rest#* # }"

    if [[ ! "$id" =~ ^[A-Za-z0-9_]+$ ]] || [ "$id" = clean ]; then
        echo "$where: bad mutant id"; exit 1
    fi
    for seen in "${ids[@]}"; do
        [ "$seen" = "$id" ] && { echo "$where: id listed twice"; exit 1; }
    done
    if [[ "$file" != rtl/* ]] || [ ! -f "$file" ]; then
        echo "$where: $file is not a file under rtl/"; exit 1
    fi
    if [ -z "$edit" ] || [ -z "$note" ]; then
        echo "$where: expected an id, a file, a sed expression and ' # ' with a description"; exit 1
    fi

    # An edit must replace exactly one line and add or remove none
    sed -e "$edit" "$file" > "$scratch" || { echo "$where: sed failed on $file"; exit 1; }
    removed="$(diff "$file" "$scratch" | grep -c '^<' || true)"
    added="$(diff "$file" "$scratch" | grep -c '^>' || true)"
    if [ "$removed" -ne 1 ] || [ "$added" -ne 1 ]; then
        echo "$where: edit changes $removed lines of $file, expected exactly 1"
        exit 1
    fi

    ids+=("$id")
    files+=("$file")
    edits+=("$edit")
    notes+=("$note")
done < "$list"

[ "${#ids[@]}" -gt 0 ] || { echo "$list: no mutants listed"; exit 1; }

# ======================================================================
# Bench runs from design.json
# ======================================================================
mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
')
[ "${#runs[@]}" -gt 0 ] || { echo "design.json: no bench runs"; exit 1; }

# ======================================================================
# Build and run
# ======================================================================
# The C++ is compiled without optimization. The default -Os compile
# of the largest generated file alone takes about three minutes, and
# the slower model adds far less than that to the runs.
build_bench() {
    local dir="$1"
    sed "s#^rtl/#$dir/rtl/#" tb/files.f > "$dir/files.f"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module jinju_hws_tb +incdir+tb \
        -f "$dir/files.f" --Mdir "$dir/obj" -o bench \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        > "$dir/build.log" 2>&1
}

# Prints passed, failed, hung or crashed
run_one() {
    local dir="$1" index="$2" status=0
    local log="$dir/run_$index.log"
    local args
    read -ra args <<< "${runs[$index]}"
    timeout -k 5 "$run_timeout" "$dir/obj/bench" "${args[@]}" +period_ns=1.111 > "$log" 2>&1 || status=$?
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        echo hung
    elif grep -q "BENCH FAIL" "$log"; then
        echo failed
    elif [ "$status" -ne 0 ]; then
        echo crashed
    elif grep -qx "BENCH PASS" "$log"; then
        echo passed
    else
        echo failed
    fi
}

# Runs are spread over the lanes. With stop set, a lane starts no new
# run once any run of this bench has failed.
run_bench() {
    local dir="$1" stop="$2" lane
    rm -f "$dir"/result_* "$dir/caught"
    for ((lane = 0; lane < lanes; lane++)); do
        (
            for ((index = lane; index < ${#runs[@]}; index += lanes)); do
                if [ "$stop" = 1 ] && [ -e "$dir/caught" ]; then
                    break
                fi
                result="$(run_one "$dir" "$index")"
                echo "$result" > "$dir/result_$index"
                [ "$result" = passed ] || touch "$dir/caught"
            done
        ) &
    done
    wait
}

# First run that did not pass, in list order
first_failure() {
    local dir="$1" index
    for ((index = 0; index < ${#runs[@]}; index++)); do
        if [ -f "$dir/result_$index" ] && [ "$(cat "$dir/result_$index")" != passed ]; then
            echo "$(cat "$dir/result_$index") ${runs[$index]}"
            return
        fi
    done
}

# ======================================================================
# Clean run
# ======================================================================
start=$SECONDS
clean="$out/clean"
rm -rf "$clean"
mkdir -p "$clean"
cp -r rtl "$clean/rtl"
if ! build_bench "$clean"; then
    tail -20 "$clean/build.log"
    echo "clean: build failed"
    exit 1
fi
run_bench "$clean" 0
clean_failed=0
for ((index = 0; index < ${#runs[@]}; index++)); do
    result="$(cat "$clean/result_$index" 2>/dev/null || echo missing)"
    if [ "$result" != passed ]; then
        echo "clean: ${runs[$index]} $result (see $clean/run_$index.log)"
        clean_failed=1
    fi
done
if [ "$clean_failed" -ne 0 ]; then
    echo "clean run failed, no mutants run"
    exit 1
fi
echo "clean: ${#runs[@]} runs passed in $((SECONDS - start)) s"

# ======================================================================
# Mutants, up to $jobs side by side
# ======================================================================
mutant_job() {
    local number="$1"
    local dir="$out/${ids[$number]}"
    local begin=$SECONDS
    local failure
    cp -r rtl "$dir/rtl"
    sed -i -e "${edits[$number]}" "$dir/${files[$number]}"
    if ! build_bench "$dir"; then
        echo "build-failed" > "$dir/verdict"
        return
    fi
    run_bench "$dir" 1
    failure="$(first_failure "$dir")"
    if [ -n "$failure" ]; then
        echo "caught $((SECONDS - begin)) $failure" > "$dir/verdict"
    else
        echo "survived $((SECONDS - begin))" > "$dir/verdict"
    fi
}

running=0
for number in "${!ids[@]}"; do
    if [ "$running" -ge "$jobs" ]; then
        wait -n || true
        running=$((running - 1))
    fi
    dir="$out/${ids[$number]}"
    rm -rf "$dir"
    mkdir -p "$dir"
    mutant_job "$number" > "$dir/job.log" 2>&1 &
    running=$((running + 1))
done
wait

# ======================================================================
# Results
# ======================================================================
caught=0
survived=0
broken=0
unlisted=0
for number in "${!ids[@]}"; do
    id="${ids[$number]}"
    dir="$out/$id"
    verdict="$(cat "$dir/verdict" 2>/dev/null || echo error)"
    listed=0
    if [ -f "$pending" ] && grep -Eq "^own:mutants:${id}([[:space:]]|$)" "$pending"; then
        listed=1
    fi
    read -r state seconds result run <<< "$verdict"
    case "$state" in
        caught)
            caught=$((caught + 1))
            line="caught    $run $result (${seconds} s)"
            [ "$listed" -eq 1 ] && line="$line, listed in $pending"
            ;;
        survived)
            survived=$((survived + 1))
            if [ "$listed" -eq 1 ]; then
                line="survived  listed in $pending (${seconds} s)"
            else
                line="survived  (${seconds} s)"
                unlisted=$((unlisted + 1))
            fi
            ;;
        build-failed)
            broken=$((broken + 1))
            line="error     build failed, see $dir/build.log"
            ;;
        *)
            broken=$((broken + 1))
            line="error     no verdict, see $dir/job.log"
            ;;
    esac
    printf '%-22s %s  %s\n' "$id" "$line" "(${notes[$number]})"
done

total=${#ids[@]}
echo "$caught of $total mutants caught, $survived survived, $broken not run"
echo "total time $((SECONDS - start)) s"

status=0
if (( caught * 100 < total * 85 )); then
    echo "fewer than 85% of the mutants caught"
    status=1
fi
if [ "$unlisted" -ne 0 ]; then
    echo "$unlisted surviving mutants not listed in $pending"
    status=1
fi
if [ "$broken" -ne 0 ]; then
    echo "$broken mutants could not be run"
    status=1
fi
exit "$status"
