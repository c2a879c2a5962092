#!/bin/sh
# Testbench runs

set -u
cd "$(dirname "$0")/.."

# RANDOM_START=N starts every register and every memory word of rxdsp_top from values drawn with
# seed N. Verilator's --x-initial unique gives every word of an array the same value, so these runs
# use the command in SIMULATE_RANDOM_START (tools/tools.mk, passed on by make), with its words
# FILE_LIST, TOP_MODULE, DESIGN_MODULE and SEED filled in here.
build=${BENCH_BUILD:-build/bench}/verilator
tests="workload late_start gaps apply apply_busy axi_reset_apply axi_phase resets overflow regmap passthrough"
if [ $# -gt 0 ]; then
    tests="$*"
fi

if [ -n "${RANDOM_START:-}" ]; then
    build=${BENCH_BUILD:-build/bench}/random_start_$RANDOM_START
    if [ -z "${SIMULATE_RANDOM_START:-}" ]; then
        echo "RANDOM_START needs SIMULATE_RANDOM_START from tools/tools.mk, so run it through make"
        exit 2
    fi
    mkdir -p "$build"
    echo "--timescale 1ns/1ps" > "$build/files.f"
    ls rtl/common/*.v rtl/tile/*.v rtl/top/*.v tb/models/*.v tb/rxdsp_tb.sv >> "$build/files.f"
    simulate=$(echo "$SIMULATE_RANDOM_START" | sed -e "s|FILE_LIST|$build/files.f|" -e "s|TOP_MODULE|rxdsp_tb|" \
               -e "s|DESIGN_MODULE|rxdsp_top|" -e "s|SEED|$RANDOM_START|")
    echo "random start from seed $RANDOM_START: $simulate"
else
    # Build once
    mkdir -p "$build"
    echo "building the testbench in $build"
    if ! verilator --binary --timing -j 4 --top-module rxdsp_tb --Mdir "$build" -o rxdsp_tb \
            -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            rtl/common/*.v rtl/tile/*.v rtl/top/*.v tb/models/*.v tb/rxdsp_tb.sv > "$build/build.log" 2>&1; then
        tail -n 30 "$build/build.log"
        echo "build failed"
        exit 2
    fi
    simulate="$build/rxdsp_tb"
fi

# Run each test, as the sign-off does, with the clock period last
# Verilator's own report lines start with "- " and follow the verdict
failed=0
total_start=$(date +%s.%N)
for test in $tests; do
    start=$(date +%s.%N)
    $simulate +test="$test" ${BENCH_ARGS:-} +period_ns=1 > "$build/$test.log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v '^- ' "$build/$test.log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$test.log"; then
        failed=$((failed + 1))
        verdict="FAIL ($verdict, exit $status)"
    else
        verdict=PASS
    fi
    figure=$(grep -h "^FIGURE" "$build/$test.log" | tr '\n' ' ')
    printf "%-16s %-40s %6.2f s  %s\n" "$test" "$verdict" "$seconds" "$figure"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "all runs: %.2f s, %d failed\n" "$total" "$failed"
[ $failed -eq 0 ]
