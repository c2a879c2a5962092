# Tile static drop

# An estimate ahead of sign-off: typical corner, every input toggling at 0.2
# of the clock, fed from the M6 straps, which are the tile's supply pins.
source [file join [file dirname [info script]] setup.tcl]

set lib_dir $platform_dir/lib/NLDM
foreach flavor {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}VT_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_TT_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_TT_nldm_211120.lib.gz
}
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final_slow.spef
source $platform_dir/setRC.tcl

set_power_activity -input -activity 0.2
report_power
foreach {net volts} {VDD 0.7 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -source_type STRAPS
}
