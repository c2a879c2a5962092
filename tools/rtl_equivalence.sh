#!/bin/bash
# Equivalence of a module's RTL with its RTL at an earlier commit

# Usage: tools/rtl_equivalence.sh COMMIT MODULE LOG
# Both sides are written as references from the same file list, with the
# module's file taken from COMMIT on the golden side. The SRAM wrapper is a
# black box on both sides. Registers are compared free, from the first clock
# edge, so that renamed registers need no map.
set -euo pipefail
commit=$1
module=$2
log=$3
threads=${THREADS:-4}

file=$(git ls-files "rtl/*/$module.v")
if [ -z "$file" ]; then
    echo "rtl equivalence: no file for module $module"
    exit 2
fi
others=$(git ls-files 'rtl/common/*.v' 'rtl/top/*.v' | grep -v "^$file\$" | tr '\n' ' ')

work=$(realpath -m build/equivalence/rtl_$module)
rm -rf "$work"
mkdir -p "$work/inputs" "$work/golden"
git show "$commit:$file" > "$work/golden/$module.v"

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

# Write both references and a netlist of the working tree's RTL
echo "rtl equivalence: $module at $commit against the working tree"
gatesyn ref --top "$module" $lib_options --blackbox sram_2p_128x64 -o "$work/inputs/golden.v" \
    --findings "$work/inputs/golden.findings" --threads "$threads" "$work/golden/$module.v" $others
gatesyn ref --top "$module" $lib_options --blackbox sram_2p_128x64 -o "$work/inputs/candidate.v" \
    --findings "$work/inputs/candidate.findings" --threads "$threads" "$file" $others
if ! cmp -s "$work/inputs/golden.v.boxes" "$work/inputs/candidate.v.boxes"; then
    echo "rtl equivalence: the two sides have different black boxes"
    exit 1
fi
{
    echo "set_thread_count $threads"
    for lib in $libs; do echo "read_liberty $lib"; done
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity"
    echo "read_rtl -top $module -blackbox sram_2p_128x64 $file $others"
    echo "synthesize"
    echo "write_netlist $work/inputs/net.v"
} > "$work/synth.tcl"
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1

# Prove the netlist against each reference
log=$(realpath -m "$log")
mkdir -p "$(dirname "$log")"
: > "$log"
cd "$work"
for side in golden candidate; do
    {
        echo "input_paths:"
        echo "  - ['inputs/$side.v', 'inputs/$side.v.boxes']"
        echo "  - ['inputs/net.v', 'inputs/$side.v.boxes']"
        echo "verilog_design1_top: '$module'"
        echo "verilog_design2_top: '$module'"
        echo "liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]"
        echo "mode: strict"
        echo "registers: free"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        echo "threads: $threads"
        echo "budget_wall_s: 1800"
    } > "job_$side.yaml"
    echo "rtl equivalence: netlist against the $side RTL"
    set +e
    eqcheck --config "job_$side.yaml" > "$side.log" 2>&1
    code=$?
    set -e
    cat "$side.log" >> "$log"
    tail -n 3 "$side.log"
    if [ $code -ne 0 ]; then
        echo "rtl equivalence: FAIL against the $side RTL, exit $code (log $work/$side.log)"
        exit 1
    fi
done
echo "rtl equivalence: PASS, $module equals its RTL at $commit"
