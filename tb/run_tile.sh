#!/bin/sh
# Tile testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}/tile
tests="blocks apply_edges reset"
if [ $# -gt 0 ]; then
    tests="$*"
fi

# Build once
mkdir -p "$build"
echo "building the tile testbench in $build"
if ! verilator --binary --timing -j 4 --top-module rxdsp_tile_tb --Mdir "$build" -o rxdsp_tile_tb \
        -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        rtl/common/clock_gate.v rtl/tile/*.v tb/models/asap7_cells.v tb/rxdsp_tile_tb.sv > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "build failed"
    exit 2
fi

# Run each test with the clock period last
failed=0
for test in $tests; do
    "$build/rxdsp_tile_tb" +test="$test" +period_ns=1 > "$build/$test.log" 2>&1
    status=$?
    verdict=$(grep -v '^- ' "$build/$test.log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$test.log"; then
        failed=$((failed + 1))
        verdict="FAIL ($verdict, exit $status)"
    else
        verdict=PASS
    fi
    printf "%-16s %s\n" "$test" "$verdict"
done
printf "tile runs: %d failed\n" "$failed"
[ $failed -eq 0 ]
