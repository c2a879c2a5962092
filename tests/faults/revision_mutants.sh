#!/usr/bin/env bash
# Layout revision mutants

set -euo pipefail
cd "$(dirname "$0")/../.."

source_dir=${METAL_SOURCE:-build/metal/source}
work=${1:-build/revision_mutants}
parallel_builds=${PARALLEL_BUILDS:-6}
target=rtl/top/axi_lite_slave.v
tests=(regmap axi_phase)
started=$SECONDS

if [ ! -f "$source_dir/$target" ]; then
    echo "no $source_dir/$target (make metal-source writes it)"
    exit 2
fi

# List the mutants
names=(unmutated)
expressions=("")
for bit in 0 1 2 3 4 5 6 7; do
    value=$(printf "8'h%02x" $((0x01 ^ (1 << bit))))
    names+=("bit$bit")
    expressions+=("s/REVISION_FIELD = 8'h01;/REVISION_FIELD = $value;/")
done
names+=(narrowed wrong_byte)
expressions+=("s/read_value = {REVISION_FIELD, TILES_FIELD, COUNT_FIELD, TAPS_FIELD};/read_value[23:0] = {TILES_FIELD, COUNT_FIELD, TAPS_FIELD};/")
expressions+=("s/read_value = {REVISION_FIELD, TILES_FIELD, /read_value = {TILES_FIELD, REVISION_FIELD, /")

# Copy the sources and apply each mutant
# A mutant whose expression does not change exactly one line stops the run
# before any build, so that it can never be counted as caught.
echo "copying $source_dir to $work for ${#names[@]} builds"
mkdir -p "$work"
for index in "${!names[@]}"; do
    name=${names[$index]}
    rm -rf "${work:?}/$name"
    mkdir -p "$work/$name"
    cp -r "$source_dir" "$work/$name/source"
    if [ -z "${expressions[$index]}" ]; then
        continue
    fi
    sed -i -e "${expressions[$index]}" "$work/$name/source/$target"
    changes=$(diff "$source_dir/$target" "$work/$name/source/$target" || true)
    if [ "$(grep -c '^<' <<< "$changes")" != 1 ] || [ "$(grep -c '^>' <<< "$changes")" != 1 ]; then
        echo "$name: '${expressions[$index]}' does not change exactly one line of $target"
        printf '%s\n' "$changes"
        exit 2
    fi
    echo "$name: $(sed -n -e 's/^> *//p' <<< "$changes")"
done

# Run one test and sort its outcome into pass, fail or error
# The bench reads its cases from tests/cases, so every run starts at the
# repository root. A run that prints neither verdict is an error, never a catch.
run_test() {
    local log=$work/$1/$2.log status=0 verdict
    timeout 300 "$work/$1/obj/rxdsp_tb" +test="$2" +period_ns=1 > "$log" 2>&1 || status=$?
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    first_failure=$(grep -m 1 ' ERROR ' "$log" | sed -e 's/^\[[0-9]*\] ERROR //' || true)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        outcome=pass
    elif grep -q "BENCH FAIL" "$log"; then
        outcome=fail
        first_failure=${first_failure:-$verdict}
    else
        outcome=error
        first_failure="exit $status, last line '$verdict'"
    fi
}

# Run the unmutated copy, which must pass every test
# It runs as soon as its bench is built, while the mutants still build.
check_unmutated() {
    for test in "${tests[@]}"; do
        run_test unmutated "$test"
        echo "unmutated $test: $outcome"
        if [ "$outcome" != pass ]; then
            echo "the bench does not pass with no mutant on: $first_failure"
            exit 1
        fi
    done
}

# Build the bench of every copy, a few side by side
# Each build runs in a session of its own so that the exit trap can stop its
# compilers as well. Most of a build is one large C++ file on one core, which
# is why the builds share the machine rather than run one after another.
declare -A name_of_pid=() build_start=() built=()
stop_builds() {
    for pid in "${!name_of_pid[@]}"; do
        kill -- -"$pid" 2> /dev/null || true
    done
}
trap stop_builds EXIT
trap 'exit 130' INT TERM

start_build() {
    local folder=$work/$1
    setsid verilator --binary --timing -j 4 --top-module rxdsp_tb --Mdir "$folder/obj" -o rxdsp_tb \
        -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        "$folder"/source/rtl/common/*.v "$folder"/source/rtl/tile/*.v "$folder"/source/rtl/top/*.v \
        "$folder"/source/tb/models/*.v "$folder/source/tb/rxdsp_tb.sv" > "$folder/build.log" 2>&1 &
    name_of_pid[$!]=$1
    build_start[$1]=$SECONDS
}

finish_build() {
    local pid status=0 name
    wait -n -p pid || status=$?
    name=${name_of_pid[$pid]}
    unset "name_of_pid[$pid]"
    if [ "$status" -eq 0 ] && [ -x "$work/$name/obj/rxdsp_tb" ]; then
        built[$name]=yes
        echo "built $name in $((SECONDS - build_start[$name])) s"
    else
        echo "$name: build failed (exit $status)"
        tail -n 20 "$work/$name/build.log"
    fi
    if [ "$name" = unmutated ]; then
        if [ -z "${built[unmutated]:-}" ]; then
            exit 2
        fi
        check_unmutated
    fi
}

echo "building ${#names[@]} benches, $parallel_builds at a time"
for name in "${names[@]}"; do
    while [ "${#name_of_pid[@]}" -ge "$parallel_builds" ]; do
        finish_build
    done
    start_build "$name"
done
while [ "${#name_of_pid[@]}" -gt 0 ]; do
    finish_build
done

# Run each mutant until a test catches it
caught=0
survived=0
broken=0
rows=()
for name in "${names[@]:1}"; do
    result=survived
    tried=()
    first_failure=""
    if [ -z "${built[$name]:-}" ]; then
        result="not built"
        first_failure="see $work/$name/build.log"
    else
        for test in "${tests[@]}"; do
            tried+=("$test")
            run_test "$name" "$test"
            if [ "$outcome" = fail ]; then
                result=caught
                break
            elif [ "$outcome" = error ]; then
                result="could not run"
                break
            fi
        done
    fi
    case $result in
        caught) caught=$((caught + 1)) ;;
        survived) survived=$((survived + 1)) ;;
        *) broken=$((broken + 1)) ;;
    esac
    tested=$(IFS=,; echo "${tried[*]:-none}" | sed -e 's/,/, /g')
    echo "$name: $result ($tested)"
    rows+=("$(printf '%-11s %-18s %-14s %s' "$name" "$tested" "$result" "${first_failure:-none}")")
done

# Report
echo
printf '%-11s %-18s %-14s %s\n' mutant test result "first failing line"
printf '%s\n' "${rows[@]}"
echo
total=$((${#names[@]} - 1))
echo "run time $((SECONDS - started)) s"
if [ "$survived" -gt 0 ] || [ "$broken" -gt 0 ]; then
    echo "$survived survived, $broken could not be built or run"
fi
echo "revision mutants: $caught of $total caught"
[ "$caught" -eq "$total" ]
