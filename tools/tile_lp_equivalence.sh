#!/bin/bash
# Gated tile registers against release 1.0's tile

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

# Report each step here and in the log, which also collects the checker's logs
log=$(realpath -m "$log")
mkdir -p "$(dirname "$log")"
: > "$log"
say() {
    echo "tile lp equivalence: $*" | tee -a "$log"
}

# Units with a gate of their own, proved alone, and the boxes that stay alike
# The whole tile against the release ended without an answer after 600 s.
units="viterbi_detector decision_packer"
declare -A unit_gates=([viterbi_detector]='u_branch_metric\.u_level_gate' [decision_packer]='u_word_gate')
alike="stokes_rotation feed_forward_equalizer crosstalk_postfilter"
boxes="$alike $units"

say "proves the fourth copy's $top (gated beat port register, level tables and decision word)"
say "equal to release 1.0's at its ports from two ticks of reset with scan_en and test_mode low,"
say "and each of $units equal to the release's from any power-up with test_enable low"

for side in release fourth; do
    if [ ! -f "${!side}/rtl/tile/$top.v" ] || [ ! -f "${!side}/rtl/common/clock_gate.v" ]; then
        say "FAIL, no tile RTL in ${!side}"
        exit 2
    fi
done

# Check that the files of the boxes that no proof reads are alike
# The tile's proof reads rxdsp_tile, tile_input and coefficient_bank in full,
# and each unit's proof reads the unit with every module below it.
proved="$top.v tile_input.v coefficient_bank.v viterbi_detector.v branch_metric.v add_compare_select.v
        survivor_exchange.v decision_packer.v"
listing=$(cd "$release/rtl/tile" && ls *.v)
if [ "$listing" != "$(cd "$fourth/rtl/tile" && ls *.v)" ]; then
    say "FAIL, the two copies have different files in rtl/tile"
    exit 1
fi
unread=$(echo "$listing" | grep -vxF "$(echo $proved | tr ' ' '\n')")
for file in $unread; do
    if ! cmp -s "$release/rtl/tile/$file" "$fourth/rtl/tile/$file"; then
        say "FAIL, rtl/tile/$file differs, and its unit is a black box"
        exit 1
    fi
done
say "$(echo $unread | wc -w) unit files alike on both sides ($(echo $unread)); black boxes: $boxes"

work=$(realpath -m "${4:-build/equivalence/lp2_$top}")
rm -rf "$work"
mkdir -p "$work/inputs" "$work/golden"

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
lib_list=$(echo $libs | sed "s/ /', '/g; s/^/'/; s/$/'/")

rtl_files() {
    echo "$1/rtl/common/clock_gate.v" $(ls "$1"/rtl/tile/*.v | sort)
}

# Write a reference of one side
# Arguments: name, top, black boxes, sources
reference() {
    local name=$1 design=$2 blackboxes=$3
    shift 3
    if ! timeout 60 gatesyn ref --top "$design" $lib_options $(for box in $blackboxes; do echo --blackbox $box; done) \
            --boxes-by-parameters -o "$work/inputs/$name.v" --findings "$work/inputs/$name.findings" \
            --threads "$threads" "$@" > "$work/ref_$name.log" 2>&1; then
        tail -n 5 "$work/ref_$name.log"
        say "FAIL, no reference $name (log $work/ref_$name.log)"
        exit 1
    fi
}

# Synthesize one module of the fourth copy, keeping its registers by name
# Arguments: name, top, black boxes
synthesize() {
    local name=$1 design=$2 blackboxes=$3
    {
        echo "set_thread_count $threads"
        for lib in $libs; do echo "read_liberty $lib"; done
        echo "set_register_policy keep"
        echo "set_keep_registers"
        echo "set_design_rules -same_polarity"
        echo "read_rtl -top $design -boxes_by_parameters $(for box in $blackboxes; do echo -n "-blackbox $box "; done)$(rtl_files "$fourth")"
        echo "synthesize -stages $work/stages_$name"
        echo "write_netlist $work/inputs/$name.v"
    } > "$work/synth_$name.tcl"
    if ! timeout 120 gatesyn "$work/synth_$name.tcl" > "$work/synth_$name.log" 2>&1; then
        tail -n 5 "$work/synth_$name.log"
        say "FAIL, synthesis of $design stopped (log $work/synth_$name.log)"
        exit 1
    fi
    grep 'FLOW-040' "$work/synth_$name.log" | sed "s/^/tile lp equivalence: $design: /" | tee -a "$log"
}

# Count the clock gates of a reference, and those of each named group
# Arguments: file, what it is, then pairs of instance pattern and count
gates() {
    local file=$1 what=$2 found
    shift 2
    say "$(grep -Ec '^ *ICG[A-Za-z0-9_]* ' "$file") clock gates in $what"
    while [ $# -gt 1 ]; do
        found=$(grep -Ec "^ *ICG[A-Za-z0-9_]* \\\\?$1\\.u_icg " "$file")
        if [ "$found" -ne "$2" ]; then
            say "FAIL, $what has $found gates $1, where $2 are expected"
            exit 1
        fi
        shift 2
    done
}

# Run one proof, with only exit 0 passing
# Arguments: name, golden, candidate, golden top, candidate top, what the
# golden is, wall budget, job lines
prove() {
    local name=$1 golden=$2 candidate=$3 golden_top=$4 candidate_top=$5 what=$6 budget=$7
    shift 7
    {
        echo "input_paths:"
        echo "  - ['inputs/$golden.v', 'inputs/$golden.v.boxes']"
        echo "  - ['inputs/$candidate.v', 'inputs/$golden.v.boxes']"
        echo "verilog_design1_top: '$golden_top'"
        echo "verilog_design2_top: '$candidate_top'"
        echo "liberty_files: [$lib_list]"
        printf '%s\n' "$@"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock_gates: as_enables"
        echo "clock: ['clk']"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "budget_rss_gb: 8"
        echo "report_json: report_$name.json"
    } > "$work/job_$name.yaml"
    say "netlist against $what"
    (cd "$work" && timeout $((budget + 60)) eqcheck --config "job_$name.yaml" > "$name.log" 2>&1)
    local code=$?
    cat "$work/$name.log" >> "$log"
    grep 'Verdict:' "$work/$name.log" | sed 's/^.*Verdict:/tile lp equivalence: verdict:/' | tee -a "$log" ||
        tail -n 3 "$work/$name.log"
    case $code in
        0) ;;
        1) local why kind
           why=$(grep -o '"why": *"[^"]*"' "$work/report_$name.json" | cut -d'"' -f4)
           kind=$(grep -o '"difference_kind": *"[^"]*"' "$work/report_$name.json" | cut -d'"' -f4)
           if [ "$kind" = refuted ]; then
               say "FAIL, counterexample against $what: $why (exit 1, log $work/$name.log)"
           else
               say "FAIL, the netlist differs from $what with no replayed trace ($kind, exit 1, log $work/$name.log)"
           fi
           exit 1 ;;
        2) say "FAIL, no answer against $what (exit 2, log $work/$name.log)"
           exit 1 ;;
        124) say "FAIL, out of time against $what (log $work/$name.log)"
           exit 1 ;;
        *) say "FAIL, the check did not run against $what (exit $code, log $work/$name.log)"
           exit 1 ;;
    esac
}

# Tie the new test_enable pin of the units in a copy of the release tile
# The release's instances lack the pin, which the reference would leave as x.
# Tied low in the golden, the pin is compared like any other box pin, so the
# proof shows that the fourth copy drives it low whenever scan_en and
# test_mode are low. The golden reads the units' port lists alone.
awk -v units="$units" '
    BEGIN { count = split(units, list, " "); for (i = 1; i <= count; i++) unit[list[i]] = 1 }
    $1 in unit && $2 ~ /^u_/ { inside = 1 }
    { print }
    inside && /\.rst_n *\(/ { pad = $0; sub(/\..*/, "", pad); print pad ".test_enable (1'"'"'b0),"; inside = 0 }
' "$release/rtl/tile/$top.v" > "$work/golden/$top.v"
tied=$(diff "$release/rtl/tile/$top.v" "$work/golden/$top.v" | grep -c "^> .*\.test_enable (1'b0),")
instances=$(grep -Ec "^ *($(echo $units | tr ' ' '|')) u_" "$fourth/rtl/tile/$top.v")
say "test_enable tied low on $tied unit instances of the release tile"
if [ "$tied" -eq 0 ] || [ "$tied" -ne "$instances" ]; then
    say "FAIL, tied $tied pins for $instances instances of $units in the fourth copy"
    exit 1
fi
for unit in $units; do
    { sed -n "/^module $unit (/,/);/p" "$fourth/rtl/tile/$unit.v"; echo "endmodule"; } > "$work/golden/${unit}_pins.v"
done
golden_files="$release/rtl/common/clock_gate.v $work/golden/$top.v"
for file in $(cd "$release/rtl/tile" && ls *.v | grep -vx "$top.v"); do
    if [ -f "$work/golden/${file%.v}_pins.v" ]; then
        golden_files="$golden_files $work/golden/${file%.v}_pins.v"
    else
        golden_files="$golden_files $release/rtl/tile/$file"
    fi
done

# Write a reference of each tile
say "reference of the release tile from $release, test_enable of $units tied low"
reference release "$top" "$boxes" $golden_files
say "reference of the fourth tile from $fourth"
reference fourth "$top" "$boxes" $(rtl_files "$fourth")
if ! cmp -s "$work/inputs/release.v.boxes" "$work/inputs/fourth.v.boxes"; then
    say "FAIL, the two sides have different black boxes"
    exit 1
fi
gates "$work/inputs/release.v" "the release tile outside the boxes"
gates "$work/inputs/fourth.v" "the fourth tile outside the boxes" 'g_beat_port\[[0-3]\]\.u_gate' 4

# Prove the tile's netlist against its own RTL, then against the release
# The second proof is sequential, because beat_data_q now holds a beat for
# sixteen cycles where the release's takes the port at every edge. The
# coefficient bank is read in full rather than boxed, which adds about a
# second, so that the bank's pins need no comparison. The proof holds
# rst_n low for two ticks, the least at which reset_n clears beat_valid_q,
# and compares the ports from then on and the box pins at every tick.
# Registers that no reset sets may power up in any state in the fourth copy,
# and the release takes whichever power-up matches it. With scan_en and
# test_mode free the proof fails, because a test pin that rises between beats
# opens the input stage's gate onto a port register that kept its last beat.
say "netlist of the fourth tile"
synthesize net "$top" "$boxes"
prove fourth fourth net "$top" "$top" "the fourth tile's RTL" 120 \
    "mode: strict" "registers: free"
prove release release net "$top" "$top" "the release tile" 300 \
    "mode: reset" "reset: {rst_n: 0}" "reset_cycles: 2" "constants: {scan_en: 0, test_mode: 0}" \
    "unset_registers: fixed" "registers: free"

# Prove each unit's netlist against its own RTL, then against the release's
# The release's module is wrapped in the fourth copy's port list, since the
# checker refuses a candidate port that the golden lacks, and the wrapper
# leaves test_enable unread. Both proofs start from any power-up with any
# inputs, so they hold whatever the tile drives into the unit, reset included.
# With registers paired the checker gave no answer, because the level gate
# and some of the release's registers had no partner.
for unit in $units; do
    {
        echo "// Release $unit under the fourth copy's pins"
        sed -n "/^module $unit (/,/);/p" "$fourth/rtl/tile/$unit.v" | sed "s/^module $unit (/module ${unit}_release (/"
        echo
        echo "  $unit u_release (.*);"
        echo
        echo "endmodule"
    } > "$work/golden/${unit}_release.v"
    say "references of the release and fourth $unit"
    reference "release_$unit" "${unit}_release" "" $(rtl_files "$release") "$work/golden/${unit}_release.v"
    reference "fourth_$unit" "$unit" "" $(rtl_files "$fourth")
    gates "$work/inputs/fourth_$unit.v" "the fourth $unit" "${unit_gates[$unit]}" 1
    say "netlist of the fourth $unit"
    synthesize "net_$unit" "$unit" ""
    prove "fourth_$unit" "fourth_$unit" "net_$unit" "$unit" "$unit" "the fourth $unit's RTL" 120 \
        "mode: strict" "registers: free"
    prove "release_$unit" "release_$unit" "net_$unit" "${unit}_release" "$unit" "the release $unit" 120 \
        "mode: strict" "registers: free" "constants: {test_enable: 0}"
done

say "PASS, the fourth copy's $top equals release 1.0's at its ports after two ticks of rst_n low" \
    "with scan_en=0 and test_mode=0, and its $(echo $units | sed 's/ / and /') equal the release's from any power-up" \
    "with test_enable=0, assuming clock gates as enables, coarse cells in the references and black boxes" \
    "compared at their pins ($(echo $boxes | sed 's/ /, /g')) ($SECONDS s)"
