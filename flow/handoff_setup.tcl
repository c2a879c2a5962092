# Hand-off session setup

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $env(PLATFORM_DIR)
set results_dir $env(RESULTS_DIR)
set level $env(HANDOFF_LEVEL)
set corner $env(HANDOFF_CORNER)

# Read one corner's Liberty alone, because with several corners loaded a
# generated clock's latency mixes them
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach flavor {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_${tag}_nldm_211120.lib.gz
}
if {$level eq "top"} {
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty $env(HANDOFF_TILE_LIB)
}

# Load the final layout and its parasitics at this corner
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final_$corner.spef
puts "handoff: $level at the $corner corner, [file normalize $results_dir/6_final.odb]"
