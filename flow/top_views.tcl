# Top views

# One corner per session: with both loaded, the fast view would take the slow
# clock-to-output. The constraints here have no driving cells, which the
# timing model would otherwise count into every arc.
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $env(PLATFORM_DIR)
set results_dir $env(RESULTS_DIR)
set corner $env(VIEW_CORNER)
if {[info exists env(FLOW_SETTINGS)]} {
    source $env(FLOW_SETTINGS)
} else {
    source $flow_dir/top.cfg
}

set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach flavor {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_${tag}_nldm_211120.lib.gz
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_liberty [dict get $tile_libs $corner]
read_db $results_dir/6_final.odb

read_spef $results_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Views of a kept layout with other tiles go to a folder of their own
set views_dir [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : $results_dir}]
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
