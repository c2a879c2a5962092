#!/bin/sh
# Resets from a random start

set -u
cd "$(dirname "$0")/.."

seeds="11 23 37"
starts="both core bus"
tests="resets axi_phase axi_reset_apply"
root=${BENCH_BUILD:-build/bench}

# Each seed with each first reset at its minimum length: both together, rst_n alone, axi_rst_n alone
passed=0
failed=0
for seed in $seeds; do
    for start in $starts; do
        echo "== seed $seed, first reset $start"
        if RANDOM_START=$seed BENCH_BUILD=$root/start_$start BENCH_ARGS=+start_reset=$start tb/run_all.sh $tests; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
done
echo "random start: $passed passed, $failed failed"
[ $failed -eq 0 ]
