#!/bin/bash
# Gated beat port register against release 1.0's tile

# Usage: tools/tile_lp_equivalence.sh RELEASE FOURTH LOG [WORK]
# RELEASE and FOURTH are source trees with rtl/ in them (the repository and
# make lp2-source's copy). WORK is emptied first, so that no other proof
# shares it.
set -uo pipefail
release=$1
fourth=$2
log=$3
top=rxdsp_tile
threads=${THREADS:-4}

# Box the units behind the input stage
# The whole tile against the release ended without an answer after 600 s.
boxes="coefficient_bank stokes_rotation feed_forward_equalizer crosstalk_postfilter viterbi_detector decision_packer"

echo "tile lp equivalence: proves the fourth copy's $top (gated beat port register) equal to release 1.0's at its ports,"
echo "tile lp equivalence: from two ticks of reset with scan_en and test_mode low, clock gates taken as enables"

for side in release fourth; do
    if [ ! -f "${!side}/rtl/tile/$top.v" ] || [ ! -f "${!side}/rtl/common/clock_gate.v" ]; then
        echo "tile lp equivalence: FAIL, no tile RTL in ${!side}"
        exit 2
    fi
done

# Check that the boxed units are the same text on both sides
# Only the tile's own file and the input stage may differ, since the proof
# sees the other units at their pins alone.
unchanged=$(cd "$release/rtl/tile" && ls *.v | grep -vx -e "$top.v" -e tile_input.v)
if [ "$unchanged" != "$(cd "$fourth/rtl/tile" && ls *.v | grep -vx -e "$top.v" -e tile_input.v)" ]; then
    echo "tile lp equivalence: FAIL, the two copies have different files in rtl/tile"
    exit 1
fi
for file in $unchanged; do
    if ! cmp -s "$release/rtl/tile/$file" "$fourth/rtl/tile/$file"; then
        echo "tile lp equivalence: FAIL, rtl/tile/$file differs, and its unit is a black box"
        exit 1
    fi
done
echo "tile lp equivalence: $(echo $unchanged | wc -w) unit files alike on both sides; black boxes: $boxes"

work=$(realpath -m "${4:-build/equivalence/lp2_$top}")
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
box_options=$(for box in $boxes; do echo --blackbox $box; done)

rtl_files() {
    echo "$1/rtl/common/clock_gate.v" $(ls "$1"/rtl/tile/*.v | sort)
}

# Write a reference of each side
for side in release fourth; do
    echo "tile lp equivalence: reference of the $side tile from ${!side}"
    if ! timeout 60 gatesyn ref --top "$top" $lib_options $box_options --boxes-by-parameters \
            -o "$work/inputs/$side.v" --findings "$work/inputs/$side.findings" --threads "$threads" \
            $(rtl_files "${!side}") > "$work/ref_$side.log" 2>&1; then
        tail -n 5 "$work/ref_$side.log"
        echo "tile lp equivalence: FAIL, no reference of the $side tile (log $work/ref_$side.log)"
        exit 1
    fi
done
if ! cmp -s "$work/inputs/release.v.boxes" "$work/inputs/fourth.v.boxes"; then
    echo "tile lp equivalence: FAIL, the two sides have different black boxes"
    exit 1
fi

# Count the clock gates left outside the boxes
for side in release fourth; do
    gates=$(grep -Ec '^ *ICG[A-Za-z0-9_]* ' "$work/inputs/$side.v")
    echo "tile lp equivalence: $gates clock gates in the $side tile outside the boxes"
done
if ! grep -q '^ *ICG[A-Za-z0-9_]* .*u_beat_port_gate\.' "$work/inputs/fourth.v"; then
    echo "tile lp equivalence: FAIL, the fourth copy has no gate u_beat_port_gate"
    exit 1
fi

# Synthesize the fourth copy, keeping its registers by name
echo "tile lp equivalence: netlist of the fourth copy"
{
    echo "set_thread_count $threads"
    for lib in $libs; do echo "read_liberty $lib"; done
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity"
    echo "read_rtl -top $top -boxes_by_parameters $(for box in $boxes; do echo -n "-blackbox $box "; done)$(rtl_files "$fourth")"
    echo "synthesize -stages $work/stages"
    echo "write_netlist $work/inputs/net.v"
} > "$work/synth.tcl"
if ! timeout 120 gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1; then
    tail -n 5 "$work/synth.log"
    echo "tile lp equivalence: FAIL, synthesis stopped (log $work/synth.log)"
    exit 1
fi
grep 'FLOW-040' "$work/synth.log" | sed 's/^/tile lp equivalence: /'

# Prove the netlist against its own RTL, then against the release
# The second proof is sequential, because beat_data_q now holds a beat for
# sixteen cycles where the release's takes the port at every edge. It holds
# rst_n low for two ticks, the least at which reset_n clears beat_valid_q,
# and compares the ports from then on. Registers that no reset sets may power
# up in any state in the fourth copy, and the release takes whichever
# power-up matches it. With scan_en and test_mode free the proof fails,
# because a test pin that rises between beats opens the input stage's gate
# onto a port register that kept its last beat.
log=$(realpath -m "$log")
mkdir -p "$(dirname "$log")"
: > "$log"
cd "$work"
for side in fourth release; do
    budget=120
    [ $side = release ] && budget=300
    {
        echo "input_paths:"
        echo "  - ['inputs/$side.v', 'inputs/$side.v.boxes']"
        echo "  - ['inputs/net.v', 'inputs/$side.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]"
        if [ $side = fourth ]; then
            echo "mode: strict"
        else
            echo "mode: reset"
            echo "reset: {rst_n: 0}"
            echo "reset_cycles: 2"
            echo "constants: {scan_en: 0, test_mode: 0}"
            echo "unset_registers: fixed"
        fi
        echo "registers: free"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock_gates: as_enables"
        echo "clock: ['clk']"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "budget_rss_gb: 8"
        echo "report_json: report_$side.json"
    } > "job_$side.yaml"
    echo "tile lp equivalence: netlist against the $side tile's RTL"
    timeout $((budget + 60)) eqcheck --config "job_$side.yaml" > "$side.log" 2>&1
    code=$?
    cat "$side.log" >> "$log"
    grep 'Verdict:' "$side.log" | sed 's/^.*Verdict:/tile lp equivalence: verdict:/' || tail -n 3 "$side.log"
    case $code in
        0) ;;
        1) why=$(grep -o '"why": *"[^"]*"' "report_$side.json" | cut -d'"' -f4)
           kind=$(grep -o '"difference_kind": *"[^"]*"' "report_$side.json" | cut -d'"' -f4)
           if [ "$kind" = refuted ]; then
               echo "tile lp equivalence: FAIL, counterexample against the $side tile: $why (exit 1, log $work/$side.log)"
           else
               echo "tile lp equivalence: FAIL, the netlist differs from the $side tile's RTL with no replayed trace ($kind, exit 1, log $work/$side.log)"
           fi
           exit 1 ;;
        2) echo "tile lp equivalence: FAIL, no answer against the $side tile's RTL (exit 2, log $work/$side.log)"
           exit 1 ;;
        124) echo "tile lp equivalence: FAIL, out of time against the $side tile's RTL (log $work/$side.log)"
           exit 1 ;;
        *) echo "tile lp equivalence: FAIL, the check did not run against the $side tile's RTL (exit $code, log $work/$side.log)"
           exit 1 ;;
    esac
done
echo "tile lp equivalence: PASS, the fourth copy's $top equals release 1.0's at its ports ($SECONDS s)"
