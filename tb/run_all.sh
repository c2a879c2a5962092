#!/bin/sh
# Testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

# RANDOM_START=N starts every register and memory from random values (seed N)
build=${BENCH_BUILD:-build/bench}/verilator
build_options=""
run_options=""
if [ -n "${RANDOM_START:-}" ]; then
    build=${BENCH_BUILD:-build/bench}/verilator_random
    build_options="--x-assign unique --x-initial unique"
    run_options="+verilator+rand+reset+2 +verilator+seed+$RANDOM_START"
fi
tests="workload late_start gaps apply apply_busy axi_reset_apply axi_phase resets overflow regmap passthrough"
if [ $# -gt 0 ]; then
    tests="$*"
fi

# Build once
mkdir -p "$build"
echo "building the testbench in $build"
if ! verilator --binary --timing -j 4 --top-module rxdsp_tb --Mdir "$build" -o rxdsp_tb \
        -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $build_options \
        rtl/common/*.v rtl/tile/*.v rtl/top/*.v tb/models/*.v tb/rxdsp_tb.sv > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "build failed"
    exit 2
fi

# Run each test, as the sign-off does, with the clock period last
# Verilator's own report lines start with "- " and follow the verdict
failed=0
total_start=$(date +%s.%N)
for test in $tests; do
    start=$(date +%s.%N)
    "$build/rxdsp_tb" $run_options +test="$test" ${BENCH_ARGS:-} +period_ns=1 > "$build/$test.log" 2>&1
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
