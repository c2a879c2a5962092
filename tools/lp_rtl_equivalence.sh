#!/bin/bash
# Gated memories' RTL against the second copy

# Usage: tools/lp_rtl_equivalence.sh SECOND THIRD LOG [WORK]
# SECOND and THIRD are source trees with rtl/ in them (make metal-source and
# make lp-source). WORK is emptied first, so that no other proof shares it.
set -uo pipefail
second=$1
third=$2
log=$3
top=rxdsp_top
threads=${THREADS:-4}
model=$(realpath -m "${MACRO_MODEL:-tb/models/fakeregfile_128x64.v}")

echo "lp equivalence: proves the third copy's RTL (gated SRAM clocks) equal to the second copy's at the ports of $top,"
echo "lp equivalence: with the macro model $model loaded in both, rxdsp_tile as a black box and clock gates taken as enables"

for side in second third; do
    if [ ! -d "${!side}/rtl/top" ]; then
        echo "lp equivalence: FAIL, no RTL in ${!side}"
        exit 2
    fi
done
if [ ! -f "$model" ]; then
    echo "lp equivalence: FAIL, no macro model $model"
    exit 2
fi

work=$(realpath -m "${4:-build/equivalence/lp_$top}")
rm -rf "$work"
mkdir -p "$work/inputs"

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
libs=""
for flavor in L R SL; do
    for group in AO_${flavor}VT_SS_nldm_211120.lib.gz INVBUF_${flavor}VT_SS_nldm_220122.lib.gz \
                 OA_${flavor}VT_SS_nldm_211120.lib.gz SEQ_${flavor}VT_SS_nldm_220123.lib \
                 SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz; do
        libs="$libs $platform/lib/NLDM/asap7sc7p5t_$group"
    done
done
lib_options=$(for lib in $libs; do echo --lib $lib; done)

rtl_files() {
    echo $(ls "$1"/rtl/common/*.v "$1"/rtl/top/*.v | sort) "$1/rtl/tile/rxdsp_tile.v" "$model"
}

# Write a reference of each copy
for side in second third; do
    echo "lp equivalence: reference of the $side copy from ${!side}"
    if ! timeout 60 gatesyn ref --top "$top" $lib_options --blackbox rxdsp_tile \
            -o "$work/inputs/$side.v" --findings "$work/inputs/$side.findings" --threads "$threads" \
            $(rtl_files "${!side}") > "$work/ref_$side.log" 2>&1; then
        tail -n 5 "$work/ref_$side.log"
        echo "lp equivalence: FAIL, no reference of the $side copy (log $work/ref_$side.log)"
        exit 1
    fi
done

# Check that only the tiles are boxed and that every macro has two gates
boxes=$(grep -o '^module [A-Za-z0-9_]*' "$work/inputs/second.v.boxes" | cut -d' ' -f2 | sort -u | tr '\n' ' ')
if [ "$boxes" != "rxdsp_tile " ]; then
    echo "lp equivalence: FAIL, black boxes other than rxdsp_tile: $boxes"
    exit 1
fi
if ! cmp -s "$work/inputs/second.v.boxes" "$work/inputs/third.v.boxes"; then
    echo "lp equivalence: FAIL, the two copies have different black boxes"
    exit 1
fi
macros=$(grep -c '^ *wire \[63:0\] .*u_macro\.read_q ;' "$work/inputs/second.v")
gates=$(grep -Ec '^ *ICG[A-Za-z0-9_]* .*\.u_(read|write)_gate ' "$work/inputs/third.v")
echo "lp equivalence: $macros macros in the second copy, $gates clock gates in front of them in the third"
if [ "$macros" -eq 0 ] || [ "$gates" -ne $((2 * macros)) ]; then
    echo "lp equivalence: FAIL, expected two clock gates for each macro"
    exit 1
fi

# Synthesize the third copy, keeping its registers by name
# The macro model holds 8,192 bits, twice the default memory limit.
echo "lp equivalence: netlist of the third copy"
{
    echo "set_thread_count $threads"
    for lib in $libs; do echo "read_liberty $lib"; done
    echo "set_memory_limit 8192"
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity"
    echo "read_rtl -top $top -blackbox rxdsp_tile $(rtl_files "$third")"
    echo "synthesize -stages $work/stages"
    echo "write_netlist $work/inputs/net.v"
} > "$work/synth.tcl"
if ! timeout 120 gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1; then
    tail -n 5 "$work/synth.log"
    echo "lp equivalence: FAIL, synthesis stopped (log $work/synth.log)"
    exit 1
fi
grep 'FLOW-040' "$work/synth.log" | sed 's/^/lp equivalence: /'
awk -F'\t' '$2 == "removed" { count[$6]++ } END { for (reason in count) print "lp equivalence: synthesis removed " count[reason] " register bits (" reason ")" }' \
    "$work/stages/ladder.txt"

# Prove the netlist against its own RTL, then against the second copy
# Both copies have several clocks, and their registers do not pair one to one
# with the netlist's, so the control rule is off and glitches on clocks and
# resets are not compared. The
# gates count as enables, so the proof says nothing of their latch timing.
# A difference against the second copy took the search 220 s on a copy with
# a gate on the wrong port, hence its larger budget.
log=$(realpath -m "$log")
mkdir -p "$(dirname "$log")"
: > "$log"
cd "$work"
for side in third second; do
    budget=180
    [ $side = second ] && budget=360
    {
        echo "input_paths:"
        echo "  - ['inputs/$side.v', 'inputs/$side.v.boxes']"
        echo "  - ['inputs/net.v', 'inputs/$side.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]"
        echo "mode: strict"
        echo "registers: free"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "control_rule: off"
        echo "clock_gates: as_enables"
        echo "clock: ['clk']"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "budget_rss_gb: 8"
    } > "job_$side.yaml"
    echo "lp equivalence: netlist against the $side copy's RTL"
    timeout $((budget + 60)) eqcheck --config "job_$side.yaml" > "$side.log" 2>&1
    code=$?
    cat "$side.log" >> "$log"
    grep 'Verdict:' "$side.log" || tail -n 3 "$side.log"
    case $code in
        0) ;;
        1) echo "lp equivalence: FAIL, the netlist differs from the $side copy's RTL (exit 1, log $work/$side.log)"
           exit 1 ;;
        2) echo "lp equivalence: FAIL, no answer against the $side copy's RTL (exit 2, log $work/$side.log)"
           exit 1 ;;
        124) echo "lp equivalence: FAIL, out of time against the $side copy's RTL (log $work/$side.log)"
           exit 1 ;;
        *) echo "lp equivalence: FAIL, the check did not run against the $side copy's RTL (exit $code, log $work/$side.log)"
           exit 1 ;;
    esac
done
echo "lp equivalence: PASS, the third copy's RTL equals the second's at the ports of $top ($SECONDS s)"
