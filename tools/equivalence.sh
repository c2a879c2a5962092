#!/bin/bash
# Equivalence of a netlist with its RTL

# Usage: tools/equivalence.sh NETLIST TOP LOG [SOURCE [STAGES [WORK]]]
# The RTL is the level's own file list in SOURCE (the repository, or a patched
# copy with rtl/ in it), the scan outputs are compared on neither side and
# scan_en is held low. STAGES is the synthesis stages folder of the netlist's
# own build. The checker refuses paths through a link and inputs in its
# working folder, so it runs in the real build folder with its inputs one
# folder below. WORK is emptied first, so that no other proof shares it.
set -euo pipefail
netlist=$1
top=$2
log=$3
source=${4:-.}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-8}

case $top in
    rxdsp_tile)
        rtl="$source/rtl/common/clock_gate.v $(ls "$source"/rtl/tile/*.v | sort | tr '\n' ' ')"
        stages=${5:-build/tile/stages}
        ;;
    *)
        echo "equivalence: no RTL list for $top"
        exit 2
        ;;
esac

for input in "$netlist" $rtl "$stages"; do
    if [ ! -e "$input" ]; then
        echo "equivalence: FAIL, $input is missing"
        exit 1
    fi
done
work=$(realpath -m "${6:-build/equivalence/$top}")
rm -rf "$work"
mkdir -p "$work/inputs"
libs=""
for flavor in L R SL; do
    for group in AO_${flavor}VT_SS_nldm_211120.lib.gz INVBUF_${flavor}VT_SS_nldm_220122.lib.gz \
                 OA_${flavor}VT_SS_nldm_211120.lib.gz SEQ_${flavor}VT_SS_nldm_220123.lib \
                 SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz; do
        libs="$libs $platform/lib/NLDM/asap7sc7p5t_$group"
    done
done

# Write the reference without the scan outputs
echo "equivalence: reference of $top from $source"
gatesyn ref --top "$top" $(for lib in $libs; do echo --lib $lib; done) --remove-port scan_out \
    --threads "$threads" -o "$work/inputs/ref.v" --findings "$work/inputs/ref.findings" $rtl

# Copy the netlist with its scan outputs turned into inner wires
echo "equivalence: netlist $netlist"
python3 - "$netlist" "$work/inputs/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r"(\bmodule\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*\bscan_out\b", "", m.group(2), count=1) + ");", text, count=1)
text, outputs = re.subn(r"\boutput\s+(\[3:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text, count=1)
if ports != 1 or outputs != 1:
    sys.exit("equivalence: could not take scan_out off the netlist")
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$work/inputs/stages"

# Write the job and run it
{
    echo "input_paths:"
    echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL*']"
    echo "hints: ['inputs/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"
echo "equivalence: eqcheck in $work"
log=$(realpath -m "$log")
mkdir -p "$(dirname "$log")"
cd "$work"
set +e
eqcheck --config job.yaml > "$log" 2>&1
code=$?
set -e
tail -n 5 "$log"
case $code in
    0) echo "equivalence: PASS, $netlist equals the RTL of $top in $source" ;;
    1) echo "equivalence: FAIL, the netlist differs from the RTL (exit 1, log $log)"
       exit 1 ;;
    2) echo "equivalence: FAIL, no answer (exit 2, log $log)"
       exit 1 ;;
    *) echo "equivalence: FAIL, the check did not run (exit $code, log $log)"
       exit 1 ;;
esac
