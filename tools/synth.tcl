# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set lef_dir $env(PLATFORM_DIR)/lef
file mkdir $out
set_thread_count $env(THREADS)

# Read the slow corner, LVT first: the first library sets the units
foreach flavor {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz
}
if {[info exists env(SYNTH_MACRO_LIBS)]} {
    foreach macro_lib $env(SYNTH_MACRO_LIBS) {
        read_liberty $macro_lib
    }
}

# Read the layers and cell sizes for the wire estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Bar cells without a scan twin, the scan flops themselves and the clock gates.
# The flow swaps every DFFHQN for an SDFH after the floorplan, and clock gates
# come only from the RTL wrapper. The small xp cells are barred as in the
# platform, to keep their crowded pins out of the router's way.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Keep every register of the RTL, with its true polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set options {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) {
        lappend options -parameter $parameter
    }
}
if {[info exists env(SYNTH_BLACKBOX)]} {
    foreach module $env(SYNTH_BLACKBOX) {
        lappend options -blackbox $module
    }
}
read_rtl -top $top {*}$options {*}$env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_cell_usage -flat > $out/synth_cells_flat.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_results
