#!/bin/bash
# ECO RTL against a release

# Usage: tools/eco_rtl_equivalence.sh RELEASE SOURCE RESTRICTION LOG [WORK]
# SOURCE holds the ECO's patched RTL, as a tree with rtl/ in it or as a copy
# of rtl/ itself. RESTRICTION is applied to a copy of it with patch -p1 and
# has to turn the ECO's new function off. The top is compared at its ports,
# with the tile and the SRAM wrapper as black boxes. WORK is emptied first,
# so proofs that may run at once must each name their own.
set -euo pipefail
release=$1
source=$2
restriction=$3
log=$4
top=rxdsp_top
threads=${THREADS:-4}

if [ -d "$source/rtl/top" ]; then
    source_rtl=$source/rtl
elif [ -d "$source/top" ]; then
    source_rtl=$source
else
    echo "eco equivalence: no patched RTL in $source"
    exit 2
fi
if [ ! -f "$restriction" ]; then
    echo "eco equivalence: no restriction patch $restriction"
    exit 2
fi
restriction=$(realpath "$restriction")

work=$(realpath -m "${5:-build/equivalence/eco_$top}")
rm -rf "$work"
mkdir -p "$work/inputs" "$work/release" "$work/restricted"

# Take the release's RTL from git
echo "eco equivalence: RTL of release $release"
release_files=$(git ls-tree -r --name-only "$release" rtl/common rtl/top rtl/tile/rxdsp_tile.v | grep '\.v$')
for file in $release_files; do
    mkdir -p "$work/release/$(dirname "$file")"
    git show "$release:$file" > "$work/release/$file"
done

# Copy the patched RTL and restrict it
echo "eco equivalence: patched RTL from $source_rtl, restricted by $restriction"
cp -r "$source_rtl" "$work/restricted/rtl"
patch -p1 --batch --fuzz=0 -d "$work/restricted" -i "$restriction"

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
    echo $(ls "$work/$1"/rtl/common/*.v "$work/$1"/rtl/top/*.v | sort) "$work/$1/rtl/tile/rxdsp_tile.v"
}

# Write a reference of each side
for side in release restricted; do
    echo "eco equivalence: reference of the $side RTL"
    if ! gatesyn ref --top "$top" $lib_options --blackbox sram_2p_128x64 --blackbox rxdsp_tile \
            -o "$work/inputs/$side.v" --findings "$work/inputs/$side.findings" --threads "$threads" \
            $(rtl_files $side) > "$work/ref_$side.log" 2>&1; then
        tail -n 5 "$work/ref_$side.log"
        echo "eco equivalence: FAIL, no reference of the $side RTL (log $work/ref_$side.log)"
        exit 1
    fi
done
if ! cmp -s "$work/inputs/release.v.boxes" "$work/inputs/restricted.v.boxes"; then
    echo "eco equivalence: FAIL, the two sides have different black boxes"
    exit 1
fi

# Synthesize the restricted RTL, keeping its registers by name
echo "eco equivalence: netlist of the restricted RTL"
{
    echo "set_thread_count $threads"
    for lib in $libs; do echo "read_liberty $lib"; done
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity"
    echo "read_rtl -top $top -blackbox sram_2p_128x64 -blackbox rxdsp_tile $(rtl_files restricted)"
    echo "synthesize -stages $work/stages"
    echo "write_netlist $work/inputs/net.v"
} > "$work/synth.tcl"
if ! gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1; then
    tail -n 5 "$work/synth.log"
    echo "eco equivalence: FAIL, synthesis stopped (log $work/synth.log)"
    exit 1
fi
awk -F'\t' '$2 == "removed" { print "eco equivalence: synthesis removed " $1 " (" $6 ")" }' "$work/stages/ladder.txt"

# Prove the netlist against each reference
# The golden has several clocks (axi_clk through the clock mux, the gated
# shadow clocks and the clock pins of the boxes), and its registers can be
# neither paired by name nor left free under the control rule. The rule is
# therefore off, so pulses on clocks and resets are not compared. The ECO
# adds no clock, clock gate or asynchronous reset.
log=$(realpath -m "$log")
mkdir -p "$(dirname "$log")"
: > "$log"
cd "$work"
for side in restricted release; do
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
        echo "clock: ['clk']"
        echo "threads: $threads"
        echo "budget_wall_s: 1800"
    } > "job_$side.yaml"
    echo "eco equivalence: netlist against the $side RTL"
    set +e
    eqcheck --config "job_$side.yaml" > "$side.log" 2>&1
    code=$?
    set -e
    cat "$side.log" >> "$log"
    tail -n 1 "$side.log"
    if [ $code -ne 0 ]; then
        echo "eco equivalence: FAIL against the $side RTL, exit $code (log $work/$side.log)"
        exit 1
    fi
done
echo "eco equivalence: PASS, the restricted ECO RTL equals release $release at the ports of $top ($SECONDS s)"
